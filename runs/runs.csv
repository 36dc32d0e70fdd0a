run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct
slice-a-01,detailed placement (failed),,,,0.0993,,1322.1,50.4
slice-a-02,detailed placement,137.2,0.0,,0.0994,,,50.0
slice-a-03,detailed placement,96.6,0.0,,0.0993,,,50.0
slice-a-04,detailed placement,115.7,0.0,,0.0985,,,
slice-a-05,detailed placement,143.1,0.0,19.0,0.0997,,1304.5,50.0
top-a-01,detailed placement,-515.5,-85831.9,,0.0993,,,
top-a-02,detailed placement,-482.5,-80605.3,20.6,0.0988,,2393.0,85.1
check-sdc-unmatched,floorplan (failed as intended),,,,,,,
check-sdc-unconstrained,floorplan (failed as intended),,,,,,,
check-macro-turned,macro placement (failed as intended),,,,,,,
check-macro-overlap,macro placement (failed as intended),,,,,,,
check-grid-open,power grid (failed as intended),,,,,,,
check-floorplan-turned,floorplan check (failed as intended),,,,,,,
top-a-03,detailed placement,130.6,0.0,20.6,0.0988,,2407.7,85.1
check-scan-chain,scan shift check (failed as intended),,,,,,,
check-scan-gate,scan shift check (failed as intended),,,,,,,
check-xprop-reset,four-state check (failed as intended),,,,,,,
check-cells-slvt,cell check (failed as intended),,,,,,,
check-clocks-bypass,clock check (failed as intended),,,,,,,
slice-a-06,global route (detailed route failed),50.0,0.0,15.0,,,,
slice-a-07,detailed route (315 markers),,,,,315,,
slice-a-08,sign-off (failed: ir),153.2,0.0,12.4,,0,1530.7,
slice-a-09,sign-off (passed),88.0,0.0,12.6,0.0990,0,1515.4,52.2
slice-a-09-drc,DRC on three more draws of 36 windows (seeds 2 to 4),,,,,0,,
slice-a-10,sign-off (passed),88.0,0.0,12.6,0.0990,0,1515.4,52.2
top-a-04,detailed route (59 markers),99.8,0.0,8.0,0.0994,59,,
top-a-05,detailed route,132.7,0.0,5.4,0.0999,0,,
top-a-06,"sign-off (failed: parasitics, electrical, ir, drc, structure, gatesim, levels)",132.4,0.0,5.2,0.0999,0,2758.7,
top-a-07,"sign-off (failed: structure, drc)",103.4,0.0,13.4,0.0984,72,2816.9,83.2
check-flat-spef,flat timing check (failed as intended),,,,,,,
top-a-07-drc,"DRC on a second draw of 153 windows (seed 2; failed: M4.W.3 inside the slices' memory pins)",,,,,422,,
slice-a-11,sign-off (passed; same DEF as slice-a-10),88.0,0.0,12.6,,0,1515.4,52.2
slice-b-01,sign-off (passed),111.1,0.0,10.1,,0,1525.9,55.1
top-a-08,"sign-off (open: drc M4.W.3, a tool: row)",142.6,0.0,11.6,,72,2617.9,82.9
top-b-01,"sign-off (open: drc M4.W.3, a tool: row)",145.2,0.0,8.1,,72,2687.2,82.5
slice-b-02,"sign-off after the clock ECO (passed)",111.1,0.0,3.2,,0,1525.9,55.1
top-b-02,"sign-off after the clock ECOs (open: drc M4.W.3, a tool: row)",115.2,0.0,11.3,,72,2690.1,82.5
top-a-09,"sign-off after the clock ECO (open: drc M4.W.3, a tool: row)",142.6,0.0,10.6,,72,2617.9,82.9
closure-01,"development build: port registers and scan order at the tree, legal entry landings (slices failed only their record check; tops stopped in DRC)",,,,,,,
clean-01,"make signoff from an empty folder (failed: levels at both tops, slice and top signed off side by side)",,,,,0,,
slice-a-12,sign-off in clean-02 (passed),114.5,0.0,9.4,,0,1494.1,52.0
slice-b-03,sign-off in clean-02 (passed),158.5,0.0,11.9,,0,1469.6,54.5
top-a-10,sign-off in clean-02 (passed),136.5,0.0,11.8,,0,2679.2,83.0
top-b-03,sign-off in clean-02 (passed),142.9,0.0,12.1,,0,2594.2,82.4
clean-02,"make signoff from an empty folder (four levels pass; checks fail on cells and the top's port register skew in A)",,,,,0,,
drc-01,"further DRC draws on all four levels (slices seeds 2 to 5, tops 2 and 3): no marker; 64 and 66 of 96, 283 of 765 and 263 of 714 windows covered",,,,,0,,
slice-a-13,release sign-off in release-01 (passed),114.5,0.0,9.4,,0,1494.1,52.0
slice-b-04,release sign-off in release-01 (passed),158.5,0.0,11.9,,0,1469.6,54.5
top-a-11,release sign-off in release-01 with the port register delays (passed),132.7,0.0,12.5,,0,2599.6,82.9
top-b-04,release sign-off in release-01 with the port register delays (passed),156.8,0.0,12.5,,0,2603.6,82.4
release-01,"the release build: layouts and checks of make signoff from an empty folder, then release sign-off runs (four levels pass, every project check passes)",,,,,0,,
grade1000-01,"release-01's layouts judged at grade 1000 (timing, drop, power; slice A's drop fails at 0.765%)",21.7,0.0,9.4,,,,
grade1000-02,"the flow at 1000 ps on release 1.0's grid (routed; slice A's drop fails at 0.770% on VSS)",67.5,0.0,11.9,,,,
grade1000-03,"development build: second M5 straps in the slice and the top's hold margin (eight runs with --record; tops without coverage, mutants, gatesim and DRC)",84.8,0.0,10.0,,0,,
slice-a-14,release sign-off in release-02 at grade 900 (passed),141.7,0.0,10.5,,0,1462.3,51.6
slice-b-05,release sign-off in release-02 at grade 900 (passed),155.6,0.0,10.0,,0,1464.3,54.4
slice1000-a-01,release sign-off in release-02 at grade 1000 (passed),92.2,0.0,10.5,,0,1462.3,51.6
slice1000-b-01,release sign-off in release-02 at grade 1000 (passed),91.2,0.0,10.0,,0,1464.3,54.4
top-a-12,release sign-off in release-02 at grade 900 (passed),213.0,0.0,15.9,,0,2598.4,82.9
top-b-05,release sign-off in release-02 at grade 900 (passed),195.8,0.0,17.1,,0,2664.7,82.5
top1000-a-01,"release sign-off in release-02 at grade 1000 on cb5674a (passed; two mutants survive that grade 900 catches)",102.0,0.0,15.9,,0,2598.4,82.9
top1000-b-01,"release sign-off in release-02 at grade 1000 on cb5674a (passed; two mutants survive that grade 900 catches)",84.8,0.0,17.1,,0,2664.7,82.5
top1000-a-02,"release sign-off in release-02 at grade 1000 on abd3019, pause and rules with pclk at 9.95 ns (passed)",102.0,0.0,15.9,,0,2598.4,82.9
top1000-b-02,"release sign-off in release-02 at grade 1000 on abd3019, pause and rules with pclk at 9.95 ns (passed)",84.8,0.0,17.1,,0,2664.7,82.5
release-02,"the release build of release 1.1: make signoff --release from an empty folder (eight levels pass, every project check passes at both grades)",,,,,0,,
recovery-01,"diagnosis on release 1.1's layouts: hold buffers by class and the flow against sign-off (no layout)",,,,,,,
recovery-02,"development build of both levels and revisions: routed repair stage, margins 12 and 15 ps, top trunk centred (hold buffers slice 1,215 and 1,307, top 2,043 and 1,739)",,,,,,,
recovery-03,"development build, 15 ps skew bound on both trees, no repair on the global routes (slice A 1,608 buffers; slice B stopped by a routed short; top A 1,303)",,,,,,,
recovery-04,"three variants of slice A: skew bound and hold margin after the tree (v1 kept: 30 ps bound, 1,256 buffers)",98.5,,14.2,,,,
recovery-05,"slice port registers moved on the routed extraction (failed: slice B 68.6 ps of port skew), then flavour swaps of their clock buffers (kept)",98.5,,14.2,,,,
recovery-06,"development build with the routed clock swaps and repair (hold buffers slice 1,255 and 1,305, top 946 and 1,089; top B port skew 18.9 ps)",,,,,,,
recovery-07,"development build of the release 1.2 flow (hold buffers slice 1,036 and 1,077, top 706 and 277; every clock target met in the flow)",,,,,,,
recovery-08,"development sign-off of recovery-07's layouts (every level passes, but hold at FF +8.8 ps in both slices and +11.5 ps at top A under the bars; margins derived again from the agreement by endpoint)",154.5,,8.8,,,,
recovery-09,"development build and full sign-off of the release 1.2 flow on 877d6e8 (all eight names pass and are recorded; hold at FF +11.6, +11.6, +14.5 and +14.4 ps)",156.4,,11.6,,0,1436.2,
recovery-10,"first release build of release 1.2 on 3c1e284 (eight levels pass with the release bars, every project check passes; flat skew between the levels 29.3 ps at SS in A against the 28.1 ps target)",,,,,0,,
recovery-11,"three development variants of the top with the slices clocked ahead of the top's registers (kept: 12 ps lead read by the skew ECO too; flat skew 23.6 and 20.7 ps at SS, hold buffers 400 and 477)",,,,,,,
slice-a-15,release sign-off in release-03 at grade 900 (passed),156.4,0.0,11.6,,0,1436.2,51.4
slice-b-06,release sign-off in release-03 at grade 900 (passed),133.0,0.0,11.6,,0,1427.6,54.0
slice1000-a-02,release sign-off in release-03 at grade 1000 (passed),72.5,0.0,11.6,,0,1436.2,51.4
slice1000-b-02,release sign-off in release-03 at grade 1000 (passed),73.7,0.0,11.6,,0,1427.6,54.0
top-a-13,release sign-off in release-03 at grade 900 (passed),205.1,0.0,14.6,,0,2569.2,82.9
top-b-06,release sign-off in release-03 at grade 900 (passed),167.7,0.0,16.4,,0,2558.0,82.3
top1000-a-03,release sign-off in release-03 at grade 1000 (passed),94.1,0.0,14.6,,0,2569.2,82.9
top1000-b-03,release sign-off in release-03 at grade 1000 (passed),56.7,0.0,16.4,,0,2558.0,82.3
release-03,"the release build of release 1.2 on dfdfb9e: make signoff --release from an empty folder (eight levels pass, every project check passes at both grades; skew between the levels 23.6 and 20.7 ps at SS)",,,,,0,,
recovery-12,"three attempts at the correlation target on release-03's layouts (router's extraction settings over every net, the open extractor standing in: hold within +1.05 ps on its parasitics; output ports with a reference pin read differently by the two timers, a tool: row)",,,,,,,
recovery-13,"trial of routed hold repair on the open extractor's parasitics, margins 11 and 13 ps, on development layouts (hold at FF +11.5, +11.2, +13.1 and +12.9 ps, the repair's reading within 0.4 ps of sign-off's; hold buffers 1,035, 1,079, 280 and 146; not in the release)",155.4,,11.5,,,1437.2,
slice-a-16,release sign-off in release-04 at grade 900 (passed),155.4,0.0,11.5,,0,1437.2,51.4
slice-b-07,release sign-off in release-04 at grade 900 (passed),131.5,0.0,11.2,,0,1427.7,54.0
slice1000-a-03,release sign-off in release-04 at grade 1000 (passed),96.9,0.0,11.5,,0,1437.2,51.4
slice1000-b-03,release sign-off in release-04 at grade 1000 (passed),90.3,0.0,11.2,,0,1427.7,54.0
top-a-14,release sign-off in release-04 at grade 900 (passed),180.0,0.0,13.1,,0,2486.8,82.8
top-b-07,release sign-off in release-04 at grade 900 (passed),174.0,0.0,12.9,,0,2528.0,82.3
top1000-a-04,release sign-off in release-04 at grade 1000 (passed),69.0,0.0,13.1,,0,2486.8,82.8
top1000-b-04,release sign-off in release-04 at grade 1000 (passed),63.0,0.0,12.9,,0,2528.0,82.3
release-04,"the release build of release 1.2 on 28c21cc, with hold repaired on the open extraction: make signoff --release from an empty folder (eight levels pass, every project check passes at both grades; routed hold buffers 1,035, 1,079, 280 and 146; flow and sign-off within 1.4 ps but the reference pin rows)",,,,,0,,
drc-03,"further DRC draws of release-04's layouts (slices 66 and 66 of 96 windows, tops 289 of 765 and 271 of 714, no marker)",,,,,0,,
rebuild-01,"the development build of a992c52 from an empty folder: make signoff, every step passed; GDS byte for byte release-04's, eight SIGNOFF PASS with release-04's figures; the 'tool:' row tried again on sign-off 1.6d and unchanged",,,,,0,,
