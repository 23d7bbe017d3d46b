level,run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2
awg_partition,first synthesis,before 61c7ad1,1_synth,,,,,,18506
awg_partition,rows arrangement seed 1,before 61c7ad1,4_place global route,-35.2,-75,,121,,
awg_partition,columns arrangement seed 1,before 61c7ad1,4_place global route,,,,336,,
awg_partition,trial placement,eba376e,4_place,21.5,0,27.6,,,19887
awg_partition,trial placement global route,d7d83c7,4_place global route,-32.3,-183.3,27.8,121,,
awg_top,trial placement,eba376e,4_place global route,50.6,0,7.8,0,,226468
awg_partition,first routed,2649280,7_final,12.7,0,9.9,0,0,
awg_partition,route-1 global route,2649280,6_1_global,0.1,0,10.1,0,,20152
awg_partition,route-1 sign-off layout group,2649280,7_final,17.1,0,9.8,,0,
awg_partition,cts-3 SRAM clocks from the upper feed,after 1a4d375,5_cts,15.1,0,10.0,,,
awg_partition,route-2 sign-off layout group (port skew 52.9 ps),after 1a4d375,7_final,23.2,0,9.4,,0,20071
awg_partition,route-3 stopped at global route,after 1a4d375,6_1_global,10.3,0,10.0,1,,20086
awg_partition,cts-4 port registers tuned,after 1a4d375,5_cts,19.4,0,10.0,,,20009
awg_partition,route-4 global route,after 1a4d375,6_1_global,1.7,0,10.1,0,,20104
awg_partition,route-4 routed,after 1a4d375,7_final,14.1,0,9.9,0,0,20104
awg_partition,route-4 sign-off,after 1a4d375,7_final,20.9,0,9.6,,0,
awg_top,clock by the tree builder and delay chains,06217a7,7_final,46.1,0,9.6,0,0,
awg_top,clock from the floorplan,90d3023,5_cts,15.5,0,10.0,,,
awg_top,clock from the floorplan,90d3023,7_final,21.3,0,9.9,0,0,
awg_top,clock from the floorplan sign-off,49c0540,7_final,11.6,0,9.4,,0,
awg_partition,release 1.0 sign-off,9a98841,7_final,20.9,0,9.6,,0,
awg_top,release 1.0 sign-off,9a98841,7_final,11.6,0,9.4,,0,
awg_partition_a1,release 1.0 sign-off,9a98841,8_a1,20.9,0,9.6,,0,
awg_top_a1,release 1.0 sign-off,9a98841,8_a1,11.6,0,9.4,,0,
awg_partition,release 1.1 sign-off,4942088,7_final,14.8,0,6.1,,0,
awg_top,release 1.1 sign-off,4942088,7_final,44.2,0,8.4,,0,
awg_partition_a1,release 1.1 sign-off,4942088,8_a1,14.8,0,6.1,,0,
awg_top_a1,release 1.1 sign-off,4942088,8_a1,39.2,0,8.4,,0,
awg_partition,exact spare placement,d72ce44,4_place,17.0,0,21.8,,,19808
awg_top,exact spare placement,d72ce44,4_place global route,68.8,0,11.9,1,,227075
awg_partition_b0,B0 timing study iteration 0,17ba2c7,4_place,14.5,0,25.2,,,19958
awg_partition_b0,B0 timing study iteration 0,17ba2c7,6_1_global,7.2,0,10.1,6,,20154
awg_top_b0,B0 timing study on release 1.1 partition views,543f843,4_place,63.5,0,11.9,28,,
awg_top_b0,B0 timing study on release 1.1 partition views,543f843,7_final,25.9,0,7.7,,0,
awg_partition,exact spares before the mouth blockage,0b74514,6_1_global,8.8,0,10.1,1,,20065
awg_partition_b0,exact spares before the mouth blockage (scratch route),0b74514,6_1_global,1.8,0,10.1,1,,20173
awg_partition,channel mouths held free,b9c9ed4,4_place,21.2,0,,,,19798
awg_partition,channel mouths held free,b9c9ed4,6_1_global,12.6,0,10.0,0,,20106
awg_partition,channel mouths held free,b9c9ed4,6_2_route,14.4,0,3.8,0,0,20106
awg_partition,channel mouths held free,a2b6686,7_final,14.4,0,6.2,0,0,20127
awg_partition_b0,channel mouths held free,b9c9ed4,4_place,19.2,0,,,,19926
awg_partition_b0,channel mouths held free,b9c9ed4,6_1_global,15.3,0,10.0,0,,20184
awg_partition_b0,channel mouths held free,a2b6686,7_final,21.5,0,8.5,0,0,20184
awg_top_b0,B0 top rebuilt on release 1.1 partition views for the own checks,eefbbe4,7_final,23.7,0,9.6,,0,
awg_top_b0,B0 partition views with crosstalk buffering (stopped on SLVT),91b9caf,6_1_global global route,21.4,0,7.7,0,,227675
awg_top_b0,B0 partition views without crosstalk buffering,9fbf8fe,6_2_route,21.7,0,9.5,0,0,227489
awg_top_b0,B0 partition views without crosstalk buffering,9fbf8fe,7_final,25.6,0,9.6,,0,227489
awg_top_b0,B0 partition views without crosstalk buffering flat timing,9fbf8fe,7_final flat,21.0,0,8.5,,,
awg_partition,release 1.2 sign-off,ee8a301,7_final,23.4,0,9.9,,0,
awg_top,release 1.2 sign-off,ee8a301,7_final,32.6,0,6.8,,0,
awg_partition_b0,release 1.2 sign-off,ee8a301,7_final,25.4,0,8.7,,0,
awg_top_b0,release 1.2 sign-off,9fa1944,7_final,22.7,0,8.7,,0,
awg_partition_a1,release 1.2 sign-off,9fa1944,8_a1,23.4,0,9.9,,0,
awg_partition,release 1.2 clean make signoff,6b827b6,7_final,23.4,0,9.9,,0,
awg_top,release 1.2 clean make signoff,6b827b6,7_final,32.6,0,6.8,,0,
awg_partition_a1,release 1.2 clean make signoff,6b827b6,8_a1,23.4,0,9.9,,0,
awg_top_a1,release 1.2 clean make signoff,6b827b6,8_a1,32.6,0,6.8,,0,
awg_partition_b0,release 1.2 clean make signoff-b0,6b827b6,7_final,25.4,0,8.7,,0,
awg_top_b0,release 1.2 clean make signoff-b0,6b827b6,7_final,22.7,0,8.7,,0,
awg_top_b0,release 1.3 trial A0 hold settings with crosstalk buffering (2365 hold cells),1367f41 with changes,7_final,24.1,0,8.9,,,
awg_top_b0,release 1.3 trial clock tree hold margin 5 ps (2343 hold cells),1367f41 with changes,7_final,25.4,0,6.0,,,
awg_top_b0,release 1.3 trial no hold padding (529 hold cells),1367f41 with changes,7_final,23.8,0,2.5,,,
awg_top_b0,release 1.3 trial no hold padding and margin 5 ps (356 hold cells),1367f41 with changes,7_final,25.7,0,2.7,,,
awg_top_b0,release 1.3 candidate with ECO hold target 5 ps (361 hold cells),1367f41 with changes,7_final,25.8,0,5.9,,,
awg_top,release 1.3 candidate with spares over the die,1367f41 with changes,7_final,25.3,0,6.0,,,
awg_top_b0,crosstalk trial clock nets at twice the spacing (bound -215.4 setup -81.7 hold; estimate -232.1),c6c969b with the trial targets,7_final,0.2,0,13.0,,0,
awg_top_b0,crosstalk trial long nets at twice the spacing (bound -235.5 setup -93.3 hold; estimate -235.4),c6c969b with the trial targets,7_final,1.0,0,14.4,,0,
awg_top_b0,crosstalk trial setup repair against the estimate (estimate -159.7; stopped at SLVT 25.0%),c6c969b with the trial targets,6_3_eco,,,,,,
awg_partition,release 1.3 clean make signoff,f646c80,7_final,6.3,0,9.4,,0,
awg_top,release 1.3 clean make signoff,f646c80,7_final,17.4,0,8.0,,0,
awg_partition_a1,release 1.3 clean make signoff,f646c80,8_a1,6.3,0,9.4,,0,
awg_top_a1,release 1.3 clean make signoff,f646c80,8_a1,17.4,0,8.0,,0,
awg_partition_b0,release 1.3 clean make signoff-b0,f646c80,7_final,22.4,0,9.4,,0,
awg_top_b0,release 1.3 clean make signoff-b0,f646c80,7_final,23.7,0,7.5,,0,
awg_top,release 1.4 first make signoff with the reset pins at x = 541 um,7e06fb2,7_final,-1.0,-1.0,8.7,,0,
awg_top_b0,reset pins above the slave with the ECO keeping 15 ps of hold (sign-off slack check),before c58b278,7_final,17.1,0,-1.6,,,
awg_partition,release 1.4 clean make signoff,071f42a,7_final,6.3,0,9.4,,0,
awg_top,release 1.4 clean make signoff,071f42a,7_final,28.6,0,9.5,,0,
awg_partition_a1,release 1.4 clean make signoff,071f42a,8_a1,6.3,0,9.4,,0,
awg_top_a1,release 1.4 clean make signoff,071f42a,8_a1,23.3,0,9.5,,0,
awg_partition_b0,release 1.4 clean make signoff-b0,071f42a,7_final,22.2,0,9.5,,0,
awg_top_b0,release 1.4 clean make signoff-b0,071f42a,7_final,6.2,0,7.3,,0,
