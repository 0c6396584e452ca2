# DESIGN RULE CHECK OF A ROUTED LAYOUT
read_db $::env(CHECK_DB)
drt::check_drc -output_file $::env(CHECK_DRC)
