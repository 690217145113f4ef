date,level,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
2026-12-22,cpr_tile,first-layout,place,-11.7,-55.0,-10.6,,,1412.6
2026-12-22,cpr_tile,first-layout,route,34.0,0.0,-4.3,7,0,
2026-12-22,cpr_tile,hold-margin,route,38.2,0.0,6.9,1,0,1489.8
2026-12-22,cpr_tile,pin-spacing,place,-1.9,-1.9,-10.5,,,1413.3
2026-12-22,cpr_tile,pin-spacing,route,33.8,0.0,1.0,6,0,1487.3
2026-12-22,cpr_tile,scan-out-buffer,place,-1.5,-1.5,-10.5,,,1413.4
2026-12-22,cpr_tile,scan-out-buffer,route,36.1,0.0,6.3,9,0,1499.5
2026-12-22,cpr,standin-floorplan,place,-743.2,-159982.0,-6.8,,,5610.5
2026-12-22,cpr,first-place,place,-606.6,-76905.2,-4.3,,,5225.0
2026-12-22,cpr_tile,three-lanes,place,-1.4,-1.4,-9.8,,,2132.0
2026-12-22,cpr_tile,three-lanes,route,17.9,0.0,0.4,14,0,2255.4
2026-12-22,cpr,lanes3-no-place-repair,place,-332.9,-29302.6,-3.5,,,7808.5
2026-12-22,cpr,lanes3-place-repair,place,-256.7,-1603.2,-3.3,,,7587.1
2026-12-22,cpr,lanes3-apb-in-control,place,-77.8,-666.6,-6.3,,,8034.2
2026-12-22,cpr,lanes3-north-band,place,-84.5,-84.5,-6.4,,,8074.5
2026-12-22,cpr,lanes3-scan-order,place,11.5,0.0,-8.2,,,6096.8
2026-12-22,cpr,lanes3-stock-tree,cts,-95.9,-2657.5,1.1,,,7177.3
2026-12-22,cpr,lanes3-tree-m5,cts,-55.1,-1371.3,3.9,,,7167.6
2026-12-22,cpr,lanes3-planned-taps,cts,-96.4,-7732.4,-103.0,,,7495.4
2026-12-22,cpr,lanes3-planned-balanced,cts,-12.2,-24.5,12.1,,,7313.8
2026-12-22,cpr,lanes3-planned-balanced,grt,,,,48725,,
2026-12-22,cpr,lanes3-upper-layer-estimate,grt,-3.2,-3.2,3.5,24920,,7299.7
2026-12-22,cpr,lanes3-placement-buffers-dropped,grt,-33.8,-303.4,8.2,33370,,7363.3
2026-12-22,cpr,lanes3-channels-blocked,grt,-3.0,-3.0,-45.8,1659,,6904.1
2026-12-22,cpr,lanes3-row-channel-hold-pass,grt,-81.8,-952.4,6.0,202,,7099.9
2026-12-22,cpr,lanes3-global-route,grt,-82.0,-152.2,7.5,213,,7129.6
2026-12-22,cpr,lanes3-narrow-row-channel,grt,-39.1,-250.0,3.1,2529,,7700.0
2026-12-23,cpr,port-open-gates,cts,-10.1,-43.2,1.7,243,,7217.6
2026-12-23,cpr,skew-bound-20,cts,-3.4,-12.5,10.1,332,,7202.2
2026-12-23,cpr,root-gate-with-sequencer,cts,-107.0,-147.6,7.1,302,,7204.2
2026-12-23,cpr,root-gate-at-trunk-end,cts,4.4,0.0,6.6,401,,7221.5
2026-12-23,cpr,root-gate-at-trunk-end,route,,,,380,3955,
2026-12-23,cpr,regfile-pin-strip-blocked,route,,,,,12021,
2026-12-23,cpr,m5-out-of-pin-gaps,route,,,,1230,4843,
2026-12-23,cpr,regfile-abstract-copy,route,,,,434,2,
2026-12-23,cpr,tile-settings-per-tile,cts,9.4,0.0,10.5,521,,7318.3
2026-12-23,cpr,tree-locked,cts,3.8,0.0,12.2,480,,7312.0
2026-12-23,cpr,tile-views-with-wires,route,3.6,0.0,6.6,,0,
2026-12-23,cpr,dense-m8-m9,route,-16.5,,-3.9,,0,
2026-12-23,cpr,receiver-clocked-ahead,route,3.3,0.0,3.5,,0,
2026-12-23,cpr,outline-a-sram-gaps,place,-224.5,-1268.1,-10.9,,,5832.6
2026-12-23,cpr,outline-a-sram-gaps,grt,,,,743888,,
2026-12-23,cpr,outline-b-band,cts,4.4,0.0,-128.1,61447,,6402.3
2026-12-23,cpr,outline-c-row-channel-7.83,grt,,,,6468,,
2026-12-23,cpr,outline-c-input-registers-moved,cts,1.3,0.0,20.0,7365,,7168.5
2026-12-23,cpr,outline-d,cts,3.6,0.0,13.2,1119,,7065.8
2026-12-23,cpr,outline-d,route,6.9,0.0,11.8,,0,
2026-12-23,cpr,outline-d-tile-taps-views,route,0.7,0.0,21.1,,0,
2026-12-23,cpr_tile,tile-budgets,place,-9.7,-61.2,-11.1,,,2152.1
2026-12-23,cpr_tile,tile-budgets,cts,5.1,0.0,20.0,,,2265.2
2026-12-23,cpr_tile,tile-budgets,route,11.5,0.0,18.8,,0,2269.1
2026-12-23,cpr,tile-budgets-clear-40,route,2.5,0.0,20.6,,0,
2026-12-23,cpr,tile-budgets-clear-55,route,0.7,0.0,8.8,,0,
2026-12-23,cpr,tile-budgets-margin,cts,41.7,0.0,20.0,,,
2026-12-23,cpr,tile-budgets-margin,route,13.8,0.0,24.2,374,0,
2026-12-23,cpr,top-abutted-e0,place,,,,,,5850.0
2026-12-23,cpr_tile,top-abutted,route,7.8,0.0,19.0,,0,2292.0
2026-12-23,cpr,top-abutted,place,-6.8,-6.8,-10.6,,,5818.1
2026-12-23,cpr,top-abutted,cts,27.3,0.0,10.4,,,6745.8
2026-12-23,cpr,top-abutted,route,10.2,0.0,3.9,3893,0,6750.1
2026-12-24,cpr,eco-status-counts,route,22.6,0.0,3.9,,0,6764.5
2026-12-24,cpr,second-base-no-spares,route,-0.2,0.0,7.4,2939,0,
2026-12-24,cpr,second-base-trial-1,route,-68.0,,10.1,4402,0,
2026-12-24,cpr,second-base-trial-4,grt,,,,2990,,
2026-12-24,cpr,second-base-trial-5,route,-1.4,,10.3,4041,0,
2026-12-24,cpr,second-base-trial-7,route,-119.0,,2.0,4069,0,
2026-12-24,cpr_tile,second-base,route,11.4,0.0,16.2,,0,2316.5
2026-12-24,cpr,second-base,route,7.3,0.0,0.5,3244,0,6891.4
2026-12-24,cpr,eco-read-clear-1,route,,,,21,33,6891.4
2026-12-24,cpr,eco-read-clear-2,route,-168.1,,7.0,,0,6891.4
2026-12-24,cpr,eco-read-clear-3,route,-35.4,,7.0,,0,6891.4
2026-12-24,cpr,eco-read-clear-4,route,-94.3,,7.0,,0,6891.4
2026-12-24,cpr,eco-read-clear-5,route,12.2,0.0,7.0,,0,6891.4
2026-12-25,cpr,eco-clock-hold,route,13.0,0.0,7.0,,0,6891.4
2026-12-25,cpr_tile,grade-1400-1,route,11.6,0.0,18.4,,0,2323.9
2026-12-25,cpr,grade-1400-1,route,,,,6400,311,
2026-12-25,cpr,grade-1400-1b,route,,,,6400,0,
2026-12-25,cpr_tile,grade-1400-2,route,2.3,0.0,15.7,,0,2355.0
2026-12-25,cpr,grade-1400-2,route,7.3,0.0,1.0,1264,0,
2026-12-25,cpr,control-fixes-1,route,1.4,0.0,-1.2,2085,0,
2026-12-25,cpr,control-fixes-2,route,0.2,0.0,9.9,2085,0,
