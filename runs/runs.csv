run,commit,stage,core_wns_ps,core_tns_ps,hold_wns_ps,overflow,drc,cells,std_cell_area_um2,utilization_pct,record
