# ROUTING LAYERS
# Signals use M2 to M7 and clocks M4 to M7. The global router keeps the platform's 25% margin on every layer.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
