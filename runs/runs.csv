run,commit,stage,lanes,cells,die_um,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
trial14,9dde8c4,global route after placement,14,53613,320.76 x 80.19,51.5,14.5,0.0,-8.4,0,n/a,12364,first full-size run; setup with global-route parasitics; hold before repair
