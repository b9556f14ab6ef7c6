run,level,record,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,utilization_pct,drop_vdd_pct,drop_vss_pct,note
segment-synthesis-1,attn_segment,segment_outline.rst,synthesis,,,,,,38781,11636.8,,,,"first full-size RTL, LANES 4; LANES 2 and 3 gave 28587 and 33739 cells"
segment-place-1,attn_segment,segment_power_grid.rst,timing (placed),55.3,0.0,-8.3,,,41827,,49.6,0.57,0.67,"outline 196.992 x 129.600 um; drop over the 0.4% budget"
segment-place-2,attn_segment,segment_power_grid.rst,timing (placed),43.5,0.0,-8.3,,,42025,,49.9,0.25,0.21,"M5 and M6 pitch 2.7 um, rows from 0.54 um, mirror-symmetric M6 pins"
segment-place-3,attn_segment,placed_timing.rst,timing (placed),59.0,0.0,-8.2,,,39555,11307.8,48.2,0.21,0.20,"RTL update, 36706 synthesized cells; 52.9% routed utilization projected"
cluster-place-1,attn_cluster,cluster_power_grid.rst,timing (placed),-10.8,-18.8,-3.7,,,20895,,86.5,,,"drop estimate unusable: spine and channels cut off from the mesh"
cluster-place-2,attn_cluster,cluster_power_grid.rst,timing (placed),5.9,0.0,18.7,,,20830,,86.4,1.06,0.88,"M8 over partition and spine M6 pins, plain channels, empty strips by the spine macros"
cluster-place-3,attn_cluster,placed_timing.rst,timing (placed),-75.6,-264.7,18.5,,,20457,,86.4,1.20,1.09,"reset and scan ports given budgets; rst_n to ready outputs over budget"
cluster-place-4,attn_cluster,placed_timing.rst,timing (placed),79.7,0.0,18.5,,,20362,,86.4,1.20,1.09,"rst_n assertion to outputs bounded pin to pin"
segment-route-1,attn_segment,segment_route.rst,routed and filled,52.3,0.0,7.7,0,0,,,,,,"clock tree mean 236.8 ps at SS, skew 21.3 ps; sign-off electrical failed: 8 ports drive logic unbuffered"
segment-route-2,attn_segment,segment_route.rst,routed and filled,41.2,0.0,6.3,0,0,33936,5357.2,51.6,0.26,,"every port buffered; whole sign-off passed but record; FF hold 7.1 ps in sign-off"
segment-route-3,attn_segment,segment_route.rst,routed and filled,41.2,0.0,11.7,0,0,35099,,51.9,,,"repair on extracted routed wires, 1163 hold buffers"
cluster-route-1,attn_cluster,cluster_route.rst,clock tree,-104.9,-286.7,10.0,,,,,,,,"rst_n to outputs bound lost the reference register's latency behind the tree"
cluster-route-2,attn_cluster,cluster_route.rst,global route (failed),,,,failed,,,,,,,"M7 over the partitions taken by M6 to M8 stacks; 99 fill nets found no track"
cluster-route-3,attn_cluster,cluster_route.rst,global route (failed),,,,1578,,,,,1.18,1.74,"M7 strap pairs every 5.12 um (10.24 um gave 1.93% on VSS); pins under the straps"
cluster-route-4,attn_cluster,cluster_route.rst,detailed route,47.5,0.0,10.0,9,127,,,,1.18,1.74,"north and south pins clear of the M7 straps; spine pins collide"
cluster-route-5,attn_cluster,cluster_route.rst,detailed route,38.9,0.0,10.0,11,49,,,,1.18,1.74,"spine pins up to three tracks apart; some on the spine's M6 straps"
cluster-route-6,attn_cluster,cluster_route.rst,routed and filled,58.0,0.0,-4.1,11,0,30031,,86.8,1.38,1.74,"spine pins clear of the spine's M6 straps"
cluster-route-7,attn_cluster,cluster_route.rst,routed and filled,58.2,0.0,9.3,11,0,31508,,86.9,1.38,1.74,"repair on extracted routed wires"
cluster-route-8,attn_cluster,cluster_route.rst,routed and filled,49.6,0.0,10.7,11,0,32084,,86.9,1.38,1.74,"final partition views; flat timing setup 41.2 ps, FF hold 10.7 ps"
segment-signoff-1,attn_segment,segment_route.rst,sign-off PASS,46.3,0.0,11.2,0,0,35099,5425.0,51.9,0.26,,"whole run with --record, 27 checks passed; drop is the worse net"
cluster-route-9,attn_cluster,cluster_route.rst,routed and filled,-42.7,-92.9,10.6,26,0,32534,,87.0,,,"every port buffer held as placed: HB1xp67 on long output wires"
cluster-route-10,attn_cluster,cluster_route.rst,routed and filled,48.3,0.0,13.1,18,0,32501,,86.9,1.06,1.74,"only buffers that buffer_ports passed over are held; new output buffer RTL; flat setup 41.2 ps, FF hold 11.7 ps"
cluster-signoff-1,attn_cluster,cluster_route.rst,sign-off FAIL,49.1,0.0,12.8,18,,32501,4049.9,86.9,,,"drc (V6 spacing and M7 width in the spine's M6 to M8 stacks; M4 spacing in u_seg3), levels (partition run older than the cluster RTL), gatesim and coverage test=errors"
segment-route-4,attn_segment,segment_route.rst,routed and filled,39.1,0.0,11.6,0,0,33921,,51.7,0.24,0.22,"clock gates' test enable joined to scan_en in the scan swap stage; not signed off"
cluster-route-11,attn_cluster,cluster_route.rst,routed and filled,53.7,0.0,10.0,15,0,30834,,86.8,1.27,1.74,"rebuilt on the new partition; flat setup 39.1 ps, FF hold 3.7 ps on input ports; not signed off"
segment-route-5,attn_segment,freeze.rst,routed and filled,39.7,0.0,11.7,4,0,34117,,53.8,0.21,0.22,"outline 171.072 x 120.960 um from the routed area at 54%; aspect 1.414, outside 3:2 +- 0.05"
segment-route-6,attn_segment,freeze.rst,routed and filled,40.0,0.0,10.6,2,0,34000,,52.2,0.27,0.23,"frozen outline 176.256 x 120.960 um (1.457:1); rebuilt in a scratch folder, same DEF, netlist and GDS"
cluster-route-12,attn_cluster,freeze.rst,routed and filled,23.9,0.0,10.0,13,0,31531,,87.0,1.19,1.81,"spine M6 joined to M8 through M7 strap pairs; on the 171.072 um partition"
cluster-route-13,attn_cluster,freeze.rst,routed and filled,31.3,0.0,9.1,11,0,30181,,86.8,1.20,1.50,"frozen partition, die 361.152 x 293.760 um; flat setup 40.0 ps, FF hold 9.1 ps"
segment-signoff-2,attn_segment,freeze.rst,sign-off PASS,49.5,0.0,10.4,2,0,34000,5381.4,52.2,0.24,,"whole run with --record on segment-route-6, 27 checks passed"
cluster-signoff-2,attn_cluster,freeze.rst,sign-off stopped,,,,11,16,30181,,86.8,,,"stopped at 63 min; ir stopped on a feed point on no wire (source list fixed); gatesim passes; drc from the --only run: 16 M4.S.2 markers inside partition macros"
cluster-signoff-3,attn_cluster,freeze.rst,sign-off OPEN,43.6,0.0,8.2,11,16,30181,3932.7,,0.82,,"whole run with --record, 28 checks passed; drc open on the tool: row (16 M4.S.2 markers inside partition macros, placed by make nested-markers)"
segment-handoff-1,attn_segment,handoff.rst,hand-off views read back,40.0,,10.6,,,,,,,,"make handoff FINAL_STAGE=11_final on segment-route-6; Liberty and LEF the same as the flow's views"
cluster-handoff-1,attn_cluster,handoff.rst,hand-off views read back,31.3,,9.1,,,,,,,,"make handoff FINAL_STAGE=11_final on cluster-route-13, partition views from segment-handoff-1; top Liberty and LEF new"
cluster-mbist-1,attn_cluster,handoff.rst,MBIST on final netlists,,,,,,,,,,,"make mbist-final FINAL_STAGE=11_final; clean run passes (done after 2688 cycles, all 36 flags 0); fault run fails: the memory model has no fault plusargs yet"
segment-route-7,attn_segment,closure.rst,routed and filled,50.2,0.0,10.5,,0,34026,,53.8,,,"closure outline 176.256 x 117.450 um, 17 stack columns; first with the ECO stage of its own"
segment-route-8,attn_segment,closure.rst,routed and filled,33.3,0.0,13.8,,0,32232,,53.2,,,"scan chains by clock gate: hold buffers 4760 to 3032"
segment-route-9,attn_segment,closure.rst,routed and filled,34.3,0.0,13.1,,0,32275,,53.4,0.31,0.24,"rows end one row below the north edge, 18 stack columns; floorplan estimate from the stack points"
segment-signoff-3,attn_segment,closure.rst,sign-off FAIL,40.4,0.0,12.7,,0,32275,5286.1,53.4,0.28,,"whole run on segment-route-9, every check passed but record (runs/signoff.csv held the frozen outline's figures)"
cluster-route-14,attn_cluster,closure.rst,detailed route stopped,,,,177,7,,,,1.15,1.78,"grid without M7 straps; die rounded up to rows left a 0.216 um strip where the router kept 7 M6/V6 faults"
cluster-route-15,attn_cluster,closure.rst,global route failed,,,,12,,,,,1.29,1.78,"die 361.152 x 286.794 um, partitions placed in the database; GRT-0116 beside stack columns under the fill pins"
cluster-route-16,attn_cluster,closure.rst,routed (check failed),,,,3,602,,,,1.29,1.78,"pins four tracks apart; bridge V8 cuts overlapped the covers' own cuts"
cluster-route-17,attn_cluster,closure.rst,routed and filled,51.3,0.0,10.2,3,0,29672,,86.5,1.29,1.78,"cover cuts removed first; grid check passes; flat setup 34.3 ps, FF hold 10.2 ps"
cluster-mbist-2,attn_cluster,handoff.rst,MBIST on final netlists,,,,,,,,,,,"make mbist-final on the 11_final netlists of cluster-mbist-1 with the memory model's fault plusargs; clean run and fault run pass (flag of macro 21 alone)"
segment-mutants-1,attn_segment,,bench and mutants,,,,,,,,,,,"--only bench,mutants with the macro and MBIST checks; 27 of 30 and 18 of 20 caught, the same five survivors (verification plan, section 3)"
cluster-mutants-1,attn_cluster,,bench and mutants,,,,,,,,,,,"--only bench,mutants with the macro and MBIST checks and +test=mbist_fault; 30 of 30 and 20 of 20 caught"
segment-signoff-4,attn_segment,closure.rst,sign-off PASS,40.4,0.0,12.7,,0,32275,5286.1,53.4,0.28,0.27,"whole run with --record from a clean checkout of 09f447b (make signoff); 28 checks passed"
cluster-signoff-4,attn_cluster,closure.rst,sign-off OPEN,51.0,0.0,11.9,3,16,29672,,,0.72,0.96,"whole run with --record from a clean checkout of 09f447b; 28 checks passed, drc open on the tool: row (16 M4.S.2 markers, all placed by make nested-markers)"
segment-handoff-2,attn_segment,closure.rst,hand-off views read back,34.3,,13.1,,,,,,,,"make handoff from the clean checkout of 09f447b"
cluster-handoff-2,attn_cluster,closure.rst,hand-off views read back,51.3,,10.2,,,,,,,,"make handoff from the clean checkout of 09f447b; top LEF and Liberty from the closure layout"
cluster-mbist-3,attn_cluster,closure.rst,MBIST on final netlists,,,,,,,,,,,"make mbist-final from the clean checkout of 09f447b: clean run done after 2688 cycles, all flags 0; stuck bit in macro 21 reported as flag 21"
stack-drop-1,attn_cluster,release_1_1.rst,stack drop check,,,,,,,,,1.06,1.67,"make stack-drop on the release 1.0 layouts (cluster-signoff-4, segment-signoff-4): VSS corner stacks 2.09% at 1.25x, sum 2.43%"
segment-route-10,attn_segment,release_1_1.rst,routed and filled,29.3,0.0,13.6,,0,,,,0.37,0.24,"M5 straps at offset 0.636, none within 0.2 um of a macro pin edge; superseded by segment-route-11"
cluster-route-18,attn_cluster,release_1_1.rst,routed and filled,32.8,0.0,10.7,,0,,,,,,"on segment-route-10, M9 straps 2.4 um; routed skew 28.8 ps"
cluster-drc-1,attn_cluster,release_1_1.rst,drc only,,,,,0,,,,,,"--only drc on cluster-route-18: no M4.S.2 marker, the pending row's rule passes"
segment-signoff-5,attn_segment,release_1_1.rst,sign-off PASS,38.6,0.0,13.5,,0,32290,5270.6,53.4,0.31,0.35,"whole run on segment-route-10; drop up from 0.28% and 0.27%, so the offset was not kept"
cluster-skew-1,attn_cluster,release_1_1.rst,clock tree trial,32.8,0.0,10.7,,0,,,,,,"cluster-route-18 from detailed placement with -balance_levels: the same tree, 28.8 ps routed"
cluster-skew-2,attn_cluster,release_1_1.rst,clock tree trial,32.8,0.0,10.7,,0,,,,,,"cluster-route-18 from detailed placement with -max_skew 15: the same tree, 28.8 ps routed"
segment-route-11,attn_segment,release_1_1.rst,routed and filled,34.3,0.0,13.1,,0,32275,,53.4,0.31,0.24,"offset 0.300, 110 macro grid vias within 0.2 um of a pin edge removed; placement as segment-route-9"
cluster-route-19,attn_cluster,release_1_1.rst,routed and filled,51.3,0.0,10.2,,0,29668,,86.5,0.99,1.38,"on segment-route-11, M9 straps 2.4 um; routed skew 28.1 ps at SS"
cluster-drc-2,attn_cluster,release_1_1.rst,drc only,,,,,0,,,,,,"--only drc on cluster-route-19: passed, no M4.S.2 marker"
segment-signoff-6,attn_segment,release_1_1.rst,sign-off PASS,40.4,0.0,12.7,,0,32275,5286.1,53.4,0.28,0.27,"whole run with --record on segment-route-11; 28 checks passed"
cluster-signoff-5,attn_cluster,release_1_1.rst,sign-off PASS,51.1,0.0,11.9,,0,29668,,,0.61,0.86,"whole run with --record on cluster-route-19; 29 checks passed, drc with no marker"
stack-drop-2,attn_cluster,release_1_1.rst,stack drop check,,,,,,,,,0.83,1.34,"make stack-drop on cluster-signoff-5 and segment-signoff-6: VSS 1.68% at 1.25x, sum 2.01% against 3%"
segment-signoff-7,attn_segment,release_1_1.rst,sign-off PASS,40.4,0.0,12.7,,0,32275,5286.1,53.4,0.28,0.27,"whole run with --record from a clean checkout of 016b154 (make signoff); 27 checks passed, lock not applicable in the clone's folder"
cluster-signoff-6,attn_cluster,release_1_1.rst,sign-off PASS,51.1,0.0,11.9,,0,29668,,,0.61,0.86,"whole run with --record from a clean checkout of 016b154; 28 checks passed, lock not applicable in the clone's folder"
segment-handoff-3,attn_segment,release_1_1.rst,hand-off views read back,34.3,,13.1,,,,,,,,"make handoff from the clean checkout of 016b154"
cluster-handoff-3,attn_cluster,release_1_1.rst,hand-off views read back,51.3,,10.2,,,,,,,,"make handoff from the clean checkout of 016b154"
cluster-mbist-4,attn_cluster,release_1_1.rst,MBIST on final netlists,,,,,,,,,,,"make mbist-final from the clean checkout of 016b154: clean run done after 2688 cycles, all flags 0; stuck bit in macro 21 reported as flag 21"
cluster-eco1-1,attn_cluster,release_1_2.rst,ECO stage on cluster-route-19,51.3,0.0,10.2,,0,29669,,,,,"make eco-layout eco-gds eco-timing: 1 AO32x1 added in four fillers, 0 moved, 13 nets rerouted, 0 route DRC, 0 antenna; routed timing equal to release 1.1's"
eco1-signoff-1,attn_cluster,release_1_2.rst,sign-off FAIL,51.1,0.0,11.9,,0,29669,,,,,"whole run with --record in the working tree; 27 checks passed, power, ir and levels could not run: no whole run of the partition in the build folder"
segment-signoff-8,attn_segment,release_1_2.rst,sign-off PASS,40.4,0.0,12.7,,0,32275,5286.1,53.4,0.28,0.27,"whole run with --record from a clean checkout of 85f573e (make signoff); 28 checks passed"
eco1-signoff-2,attn_cluster,release_1_2.rst,sign-off PASS,51.1,0.0,11.9,,0,29669,,,0.61,0.86,"whole run with --record from a clean checkout of 85f573e on cluster-eco1-1's layout; 30 checks passed; frozen 0 changes, 1 cell added, 13 nets rerouted"
stack-drop-3,attn_cluster,release_1_2.rst,stack drop check,,,,,,,,,0.83,1.34,"make stack-drop on eco1-signoff-2 and segment-signoff-8: VSS 1.68% at 1.25x, sum 2.01% against 3%"
segment-handoff-4,attn_segment,release_1_2.rst,hand-off views read back,34.3,,13.1,,,,,,,,"make handoff from the clean checkout of 85f573e"
eco1-handoff-1,attn_cluster,release_1_2.rst,hand-off views read back,51.3,,10.2,,,,,,,,"make handoff from the clean checkout of 85f573e, views of the ECO top"
eco1-mbist-1,attn_cluster,release_1_2.rst,MBIST on final netlists,,,,,,,,,,,"make mbist-final from the clean checkout of 85f573e on the ECO top: clean run done after 2688 cycles, all flags 0; stuck bit in macro 21 reported as flag 21 before and after presetn"
segment-route-12,attn_segment,release_1_3.rst,routed,24.6,0.0,8.1,,0,31511,,,,,"hold margin 5 ps, noise cures off, power recovery, registers along their clock, first spares; 1,881 hold buffers, global route padded 951 ends that met the margin (RSZ-9495); figures at global route"
segment-route-13,attn_segment,release_1_3.rst,routed,43.2,0.0,5.1,,0,30111,,52.8,,,"padding only of ends under the margin: 650 hold buffers, 3,136 cells added; routed 52.8%, below the 54% band"
cluster-route-20,attn_cluster,release_1_3.rst,routed,25.4,0.0,5.1,,0,21438,,,,,"top on segment-route-13: 17,094 cells added at all levels, 3,563 hold buffers, 291 design-repair cells"
segment-route-14,attn_segment,release_1_3.rst,routed,32.4,0.0,5.1,,0,29704,,53.7,,,"outline 174.528 x 116.370 um derived again from segment-route-13's routed area"
cluster-route-21,attn_cluster,release_1_3.rst,routed,59.2,0.0,5.1,,0,21344,,,,,"die 357.696 x 284.754 um; top hold margin 5 ps: flat hold -2.0 ps at FF at the fill port registers; power-1"
cluster-route-22,attn_cluster,release_1_3.rst,routed,20.9,0.0,10.1,,0,21776,,,,,"top hold margin 10 ps: flat hold -0.9 ps"
cluster-route-23,attn_cluster,release_1_3.rst,routed,35.6,0.0,15.0,,0,22432,,,,,"top hold margin 15 ps: flat hold met, 5.1 ps inside the partitions and 9.7 ps at the top; power-2"
segment-route-15,attn_segment,release_1_3.rst,routed,37.1,0.0,5.1,,0,30039,,53.9,,,"clock trees of BUFx4 and BUFx8 below the BUFx12 root (with cluster-route-24); power-3"
cluster-route-24,attn_cluster,release_1_3.rst,routed,22.9,0.0,15.0,,0,22805,,,,,"power-3"
segment-route-16,attn_segment,release_1_3.rst,routed,39.2,0.0,5.1,,0,30409,,56.0,,,"clock trees of BUFx2 and BUFx4: 477 tree cells; power-4"
cluster-route-25,attn_cluster,release_1_3.rst,routed,15.2,0.0,15.0,,0,23489,,,,,"power-4"
segment-route-17,attn_segment,release_1_3.rst,routed,49.1,0.0,5.1,,0,30209,,54.3,,,"port activity of the sustained test pricing placement and repair; power-5"
cluster-route-26,attn_cluster,release_1_3.rst,routed,47.3,0.0,15.0,,0,22647,,,,,"power-5"
segment-route-18,attn_segment,release_1_3.rst,routed,25.9,0.0,5.2,,0,29719,,53.7,,,"as segment-route-15 without registers drawn along their clock; power-6"
cluster-route-27,attn_cluster,release_1_3.rst,routed,21.0,0.0,15.0,,0,22390,,,,,"power-6"
segment-route-19,attn_segment,release_1_3.rst,routed,26.9,0.0,5.1,,0,30138,,54.0,,,"power-6's settings with the spare cells (0a45b41); 242 tree cells; power-7"
cluster-route-28,attn_cluster,release_1_3.rst,routed,39.2,0.0,15.0,,0,22846,,,,,"with the spare cells (0a45b41); flat setup +20.2 ps, hold +5.1 ps; power-7"
segment-signoff-9,attn_segment,release_1_3.rst,sign-off PASS,33.9,0.0,4.4,,0,30138,,53.9,,,"ir 0.31%; whole run with --record in the working tree on segment-route-19; 28 checks passed"
cluster-signoff-7,attn_cluster,release_1_3.rst,sign-off PASS,48.5,0.0,11.8,,0,22846,,,,,"ir 0.78%; whole run with --record in the working tree on cluster-route-28; 29 checks passed; first attempt ended SIGNOFF ERROR on a pending row key that named no check"
segment-route-20,attn_segment,release_1_3.rst,routed,28.8,0.0,5.2,,0,30212,,54.0,,,"leaves aimed at 45 ps of slew: 164 tree cells, 130 leaves; sign-off clocks, slack, electrical pass (clock slew 30.5 ps); power-8"
cluster-route-29,attn_cluster,release_1_3.rst,routed,47.6,0.0,15.0,,0,22698,,,,,"power-8; sign-off clocks, slack, electrical pass"
segment-route-21,attn_segment,release_1_3.rst,routed,28.8,0.0,5.2,,0,30212,,54.0,,,"release 1.3 clean checkout of dd05f55; equal to segment-route-20"
cluster-route-30,attn_cluster,release_1_3.rst,routed,47.6,0.0,15.0,,0,22698,,,,,"release 1.3 clean checkout of dd05f55; equal to cluster-route-29; flat setup +28.2 ps, hold +5.2 ps"
segment-signoff-10,attn_segment,release_1_3.rst,sign-off PASS,36.6,0.0,4.8,,0,30212,5164.7,53.8,,,"whole run with --record from the clean checkout of dd05f55; 28 checks passed; ir 0.31%"
cluster-signoff-8,attn_cluster,release_1_3.rst,sign-off PASS,55.8,0.0,13.8,,0,22698,,,,,"whole run with --record from the clean checkout of dd05f55; 29 checks passed; ir 0.93%"
power-9,attn_cluster,release_1_3.rst,own power measurement,,,,,,,,,,,"make measure on segment-route-21 and cluster-route-30: 60.943 mW full load (goal 58.12 mW, missed), idle 6.4%, one partition 32.1%"
stack-drop-4,attn_cluster,release_1_3.rst,stack drop check,,,,,,,,,0.89,1.55,"make stack-drop on the release run: VSS 1.94% at 1.25x, sum 2.25% against 3%"
segment-handoff-5,attn_segment,release_1_3.rst,hand-off views read back,28.2,,5.2,,,,,,,,"make handoff from the clean checkout of dd05f55"
cluster-handoff-4,attn_cluster,release_1_3.rst,hand-off views read back,44.4,,15.0,,,,,,,,"make handoff from the clean checkout of dd05f55"
cluster-mbist-5,attn_cluster,release_1_3.rst,MBIST on final netlists,,,,,,,,,,,"make mbist-final from the clean checkout of dd05f55: clean run done after 2688 cycles, all flags 0; stuck bit in macro 21 reported as flag 21; ID 0xA7C1_0142"
power-10,attn_segment,release_1_4.rst,own power measurement,22.6,0.0,5.3,,,,,,,,"release 1.3's partition at global route with release 1.3's final top: 61.340 mW full load; the reference for judging at global route"
power-11,attn_segment,release_1_4.rst,own power measurement,19.3,0.0,5.3,,,,,,,,"clock gates up to 1,024 bits (c4fda8a) at global route: 54.066 mW; 645 tree buffers"
power-12,attn_segment,release_1_4.rst,own power measurement,19.9,0.0,5.4,,,,,,,,"as power-11 with the read register's enable (82a53d0) at global route: 51.986 mW; 613 tree buffers"
segment-route-22,attn_segment,release_1_4.rst,routed,15.3,0.0,5.3,,0,29833,,52.9,,,"both changes at release 1.3's outline; utilization below its band"
cluster-route-31,attn_cluster,release_1_4.rst,routed,38.5,0.0,6.5,,0,22325,,,,,"top on segment-route-22"
power-13,attn_cluster,release_1_4.rst,own power measurement,,,,,,,,,,,"make measure-power on segment-route-22 and cluster-route-31: 49.859 mW full load, idle 5.2%, one partition 30.6%"
segment-route-23,attn_segment,release_1_4.rst,routed,39.9,0.0,6.0,,0,29911,,54.0,,,"outline 172.800 x 115.290 um (74dd755); 643 tree buffers"
cluster-route-32,attn_cluster,release_1_4.rst,routed,29.6,0.0,10.3,,0,22411,,,,,"die 354.240 x 282.522 um; flat setup +29.6 ps, hold +6.0 ps"
power-14,attn_cluster,release_1_4.rst,own power measurement,,,,,,,,,,,"make measure-power on segment-route-23 and cluster-route-32: 50.696 mW full load, idle 5.4%, one partition 30.9%"
segment-route-24,attn_segment,release_1_4.rst,routed and filled,39.9,0.0,6.0,,0,29911,,54.0,,,"make signoff from the clean checkout of ae909cf; DEF equal to segment-route-23"
cluster-route-33,attn_cluster,release_1_4.rst,routed and filled,29.6,0.0,10.3,,0,22411,,,,,"make signoff from the clean checkout of ae909cf; DEF equal to cluster-route-32"
segment-signoff-11,attn_segment,release_1_4.rst,sign-off PASS,44.9,0.0,5.3,,0,29911,4982.9,54.0,,,"whole run with --record from the clean checkout of ae909cf; 28 checks passed; ir 0.24%"
cluster-signoff-9,attn_cluster,release_1_4.rst,sign-off PASS,40.9,0.0,13.2,,0,22411,,,,,"whole run with --record from the clean checkout of ae909cf; 29 checks passed; ir 0.71%"
power-15,attn_cluster,release_1_4.rst,own power measurement,,,,,,,,,,,"make measure on segment-route-24 and cluster-route-33: 50.696 mW full load (goal 58.12 mW, met), idle 5.4%, one partition 30.9%"
stack-drop-5,attn_cluster,release_1_4.rst,stack drop check,,,,,,,,,0.83,1.26,"make stack-drop on the release run: VSS 1.58% at 1.25x, sum 1.77% against 3%"
segment-handoff-6,attn_segment,release_1_4.rst,hand-off views read back,39.9,,6.0,,,,,,,,"make handoff from the clean checkout of ae909cf"
cluster-handoff-5,attn_cluster,release_1_4.rst,hand-off views read back,29.6,,10.3,,,,,,,,"make handoff from the clean checkout of ae909cf"
cluster-mbist-6,attn_cluster,release_1_4.rst,MBIST on final netlists,,,,,,,,,,,"make mbist-final from the clean checkout of ae909cf: clean run done after 2688 cycles, all flags 0; stuck bit in macro 21 reported as flag 21; ID 0xA7C1_0142"
segment-mutants-2,attn_segment,release_1_4.rst,bench and mutants,,,,,,,,,,,"--only mutants on the release 1.4 RTL (82a53d0): 26 of 30 and 18 of 20 caught; new survivor 4, the read register's block compare (verification plan, section 3.3)"
cluster-mutants-2,attn_cluster,release_1_4.rst,bench and mutants,,,,,,,,,,,"--only mutants on the release 1.4 RTL: 30 of 30 and 20 of 20 caught"
segment-route-25,attn_segment,release_1_5.rst,routed and filled,39.9,0.0,6.0,,0,29911,,54.0,,,"make cluster-gds flat-timing cell-growth in a build folder of its own, release 1.5 RTL; DEF equal to a rebuild of release 1.4's segment-route-24 (ae909cf)"
cluster-route-34,attn_cluster,release_1_5.rst,routed and filled,39.6,0.0,8.8,,0,22517,,,,,"same build; flat setup +39.6 ps (SS), hold +6.0 ps (FF) inside the partitions and +8.8 ps at the top; 16,303 cells at synthesis"
cluster-mutants-3,attn_cluster,release_1_5.rst,bench and mutants,,,,,,,,,,,"--only lock,design,bench,coverage,mutants on the release 1.5 RTL and testbench before the release run: 30 of 30 and 20 of 20 caught"
segment-route-26,attn_segment,release_1_5.rst,routed and filled,39.9,0.0,6.0,,0,29911,,54.0,,,"make signoff from the clean checkout of e7cf8a2; DEF equal to segment-route-25"
cluster-route-35,attn_cluster,release_1_5.rst,routed and filled,39.6,0.0,8.8,,0,22517,,,,,"make signoff from the clean checkout of e7cf8a2; DEF equal to cluster-route-34"
segment-signoff-12,attn_segment,release_1_5.rst,sign-off PASS,44.9,0.0,5.3,,0,29911,4982.9,54.0,,,"whole run with --record from the clean checkout of e7cf8a2; 28 checks passed; ir 0.24%; figures equal to segment-signoff-11"
cluster-signoff-10,attn_cluster,release_1_5.rst,sign-off PASS,31.0,0.0,12.8,,0,22517,,,,,"whole run with --record from the clean checkout of e7cf8a2; 29 checks passed; ir 0.82%; mutants 30/30 and 20/20"
power-16,attn_cluster,release_1_5.rst,own power measurement,,,,,,,,,,,"make measure on segment-route-26 and cluster-route-35: 51.038 mW full load (goal 58.12 mW, met), idle 6.1%, one partition 31.3%; 96.04% of flops gated"
segment-handoff-7,attn_segment,release_1_5.rst,hand-off views read back,39.9,,6.0,,,,,,,,"make handoff from the clean checkout of e7cf8a2"
cluster-handoff-6,attn_cluster,release_1_5.rst,hand-off views read back,26.0,,8.8,,,,,,,,"make handoff from the clean checkout of e7cf8a2"
cluster-mbist-7,attn_cluster,release_1_5.rst,MBIST on final netlists,,,,,,,,,,,"make mbist-final from the clean checkout of e7cf8a2: clean run done after 2688 cycles, all flags 0; stuck bit in macro 21 reported as flag 21; ID 0xA7C1_0142"
