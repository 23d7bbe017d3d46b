level,run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2
awg_partition,first synthesis,before 61c7ad1,1_synth,,,,,,18506
awg_partition,rows arrangement seed 1,before 61c7ad1,4_place global route,-35.2,-75,,121,,
awg_partition,columns arrangement seed 1,before 61c7ad1,4_place global route,,,,336,,
awg_partition,trial placement,eba376e,4_place,21.5,0,27.6,,,19887
awg_partition,trial placement global route,d7d83c7,4_place global route,-32.3,-183.3,27.8,121,,
awg_top,trial placement,eba376e,4_place global route,50.6,0,7.8,0,,226468
awg_partition,first routed,2649280,7_final,12.7,0,9.9,0,0,
