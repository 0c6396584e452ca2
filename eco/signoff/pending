lre-eco:routing:rules/Corner_Spacing/*  ECO wires come within 20 nm corner to corner of base wires held as fixed metal during the ECO's routing, which the router does not check; 200 markers in run eco-6 (runs/029)
lre-eco:drc:rule/M*.S.6  the same corners seen by the DRC deck, 102 in its sampled windows in run eco-6
