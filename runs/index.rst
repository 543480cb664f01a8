Runs
====

Figures are worst setup slack (WNS), total negative slack (TNS) and worst
hold slack at SS with 5% OCV, 30 ps setup and 8 ps hold uncertainty, ideal
clocks and placement parasitics unless stated otherwise. Hold is given at SS
and FF. Cells exclude taps. SRAM timing rests on the typical-only SRAM
Liberty with a 10% derate and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - first synthesis
     - counter_slice
     - synthesis
     -
     -
     -
     -
     -
     - 19,858
     -
   * - first synthesis
     - counter_engine
     - synthesis
     -
     -
     -
     -
     -
     - 32,958
     -
   * - slice placement 1
     - counter_slice
     - placement
     - +2.3
     - 0
     - +34.3 / +9.8
     - not run
     - not run
     - 20,645
     - 52.9%
   * - slice placement 2
     - counter_slice
     - placement
     - -68.1
     - -27,212
     - +34.1 / +9.7
     - not run
     - not run
     - 20,541
     - 52.8%
   * - slice placement 3
     - counter_slice
     - placement
     - +0.9
     - 0
     - +31.3 / +9.8
     - not run
     - not run
     - 19,932
     - 52.6%

   * - slice clock tree 1
     - counter_slice
     - global route
     - -11.8
     - -634
     - +26.6 / +5.4
     - 0
     - not run
     - 29,046
     - 57.2%
   * - slice clock tree 2
     - counter_slice
     - final (extracted)
     - -1.9
     - -3.8
     - +13.7 / -1.4
     - 0
     - 0 markers
     - 23,381
     - 54.8%
   * - top placement 1
     - counter_engine
     - placement
     - -311.4
     - -76,255
     - +25.6 / +10.0
     - not run
     - not run
     - 36,209
     - 74.2%
   * - top placement 2
     - counter_engine
     - placement
     - -719.5
     - -159,318
     - +25.6 / +10.0
     - not run
     - not run
     - 36,180
     - 74.2%
   * - top placement 3
     - counter_engine
     - placement
     - -719.5
     - -46,117
     - +25.7 / +10.0
     - not run
     - not run
     - 36,105
     - 74.1%
   * - top clock tree 1
     - counter_engine
     - clock tree, before repair
     - -722.5
     - -191,281
     - -479.8 / -447.6
     - not run
     - not run
     - 38,947
     - 74.4%
   * - top clock tree 2
     - counter_engine
     - clock tree, after repair
     - -388.2
     - -20,309
     - +12.1 / -108.0
     - not run
     - not run
     - 48,030
     - 74.8%
   * - top trial route
     - counter_engine
     - global route; detailed route unfinished
     - -905.3
     - -44,110
     - -48.6 / -117.5
     - 67,705
     - not finished
     - 48,175
     - 74.8%
   * - slice ECO round 2 with repair
     - counter_slice
     - ECO on the routed block
     - +10.1
     - 0
     - +14.5 / -1.7
     - 0
     - passes
     - 23,517
     - 94.3%
   * - top clock tree 5 and route
     - counter_engine
     - finished, detailed route capped at two iterations
     - -435.7 (extracted)
     - -25,593
     - -58.2 / -59.1 (extracted)
     - 0
     - 6,581 routing markers
     - 55,678 (before fill)
     - 75.3% (before fill)
   * - slice ECO round 3
     - counter_slice
     - ECO on the routed block
     - +10.1
     - 0
     - +14.5 / +3.2
     - 0
     - passes
     - 23,517
     - 94.3%
   * - slice ECO round 3, split
     - counter_slice
     - ECO on the routed block, scan-enable net split
     - +10.2
     - 0
     - +14.3 / +3.4
     - 0
     - passes
     - 23,524
     - 94.3%
   * - slice rebuild
     - counter_slice
     - detailed route, ended for memory in its second iteration
     - -14.5 (global route)
     - -538
     - +18.3 / -1.9 (global route)
     - 0
     - 8,446 routing markers after one iteration
     - 23,438
     - 54.8%
   * - top clock tree 10, longer route and flavour swaps
     - counter_engine
     - sign-off on ``7_eco`` (route of five iterations, from the trial global route; setup, slew and hold flavour swaps)
     - +2.0 (extracted)
     - 0
     - +4.1 / +0.1 (extracted, functional mode; test modes -217.8)
     - 0 (trial)
     - 0 routing markers; sign-off routing, drc and lvs pass
     - 55,836
     - 70.2%
   * - top ECO round 2 on tree 10
     - counter_engine
     - sign-off on ``8_eco`` (clock buffers, delay cells, slew repair, upper grid, 449 nets routed again, flavour swaps)
     - +2.2 (extracted)
     - 0
     - hold at FF -8.4 (extracted, functional mode; test modes -39.3 at SS)
     - 0
     - 0 routing markers after the markers session; sign-off routing, drc and lvs pass
     - 56,322
     - 70.2%
   * - slice sign-off on the current RTL (in Top clock tree 10, longer route and flavour swaps)
     - counter_slice
     - sign-off on ``9_eco``
     - +10.2
     - 0
     - +14.3 / +3.4
     - 0
     - passes
     - 23,524
     - 94.3%
   * - top clock tree 10 and route
     - counter_engine
     - sign-off on ``7_eco`` (route of two iterations, from the trial global route)
     - -109.2 (extracted)
     - -6,527
     - 2.9 / -5.2 (extracted; sign-off -2.9 at FF)
     - 0 (trial)
     - 4,080 routing markers; sign-off drc 205 markers in 8 rules, lvs 227 shorts
     - 55,836
     - 70.2%
   * - top clock tree 10 placement (in Top clock tree 9)
     - counter_engine
     - placement (select flops bare in the bay's region)
     - +2.1
     - 0
     - 25.7 / 9.7
     -
     -
     - 46,261
     - 69.6%
   * - top clock tree 9
     - counter_engine
     - global route stopped with overflow after 67 extra iterations (merge selects registered)
     - +1.0 placed, -7.2 after the tree
     - 0 placed, -9.7 after the tree
     - 7.1 / 0.5 (after the tree)
     - not cleared
     -
     - 56,254
     - 70.2%
   * - top clock tree 8 and route
     - counter_engine
     - sign-off on ``7_eco`` (route of two iterations)
     - -114.8 (extracted)
     - -9,430
     - -3.5 / 0.0 (extracted)
     - 0
     - 5,714 routing markers; sign-off drc 352, lvs 361 shorts
     - 51,972
     - 69.9%
   * - top clock tree 7 and route
     - counter_engine
     - detailed route, stopped in its fourth of five iterations
     - -168.2 (global route)
     - -21,402
     - -408.3 / -206.2 (global route)
     - 0
     - 2,947 routing markers after three iterations
     - 56,668
     - 70.1%
   * - top clock tree 6 and route
     - counter_engine
     - ECO round (7_eco), detailed route capped at two iterations
     - -157.6 (extracted)
     - -15,181
     - -48.4 / -50.6 (extracted)
     - 0
     - 6,777 routing markers
     - 55,865 (before fill)
     - 75.3% (before fill)
   * - top placement 4
     - counter_engine
     - placement
     - -719.5
     - -46,817
     - +26.5 / +10.8
     - 0 in the trial before repair
     - not run
     - 38,502
     - 74.4%
   * - top clock tree 3
     - counter_engine
     - clock tree
     - -450.1
     - -23,820
     - +10.0 / +6.1
     - not run
     - not run
     - 51,108
     - 75.1%
   * - rebuild with the AXI reset mend
     - counter_slice
     - ``7_eco``; second ECO round stopped twice by DRT-1231, run again with every signal wire taken off
     - +1.0 (``6_final``, extracted)
     - 0
     - +7.5 / -0.5 (``6_final``, extracted)
     - 0
     - 0 routing markers after five iterations
     - 23,440 (global route)
     - 94.3%
   * - rebuild with the AXI reset mend
     - counter_engine
     - detailed route (``5_route``); finish waits for the slice's ``9_eco``
     - -77.0 (global route)
     - -1,380
     - -36.0 / -79.4 (global route)
     - 201 and 5 tiles at and over their tracks
     - 5 routing markers after five iterations
     - 56,038
     - 70.2%
   * - second rebuild with the AXI reset mend
     - counter_slice
     - ``9_eco`` and sign-off (SIGNOFF OPEN: slack, electrical)
     - -0.026 (sign-off, extracted)
     - -0.026
     - +17.9 / -6.5 (``9_eco``, extracted)
     - 0
     - 0 routing markers; drc, lvs and routing groups pass
     - 23,438 (global route)
     - 94.3%
   * - second rebuild with the AXI reset mend
     - counter_engine
     - first ECO round (``7_eco``); second round killed for memory in its detailed route
     - -5.6 (``7_eco``, extracted)
     - -5.6
     - +2.9 / -23.0 (``7_eco``, extracted)
     - 200 and 4 tiles at and over their tracks
     - 3 routing markers after five iterations
     - 56,028 (global route)
     - 70.2%
   * - top's second ECO round on the rebuilt top
     - counter_engine
     - second ECO round's route session; the router stops in its guides-tiles pass at 81 markers, no ``8_eco``
     - -24.3 (round's start, extracted ``7_eco`` wires)
     - -89.8
     - +4.1 / 0.0 in shift mode; 7.4 / 0.0 functional (round's start)
     -
     - 81 routing markers after three iterations, then the router's error
     - 242,604 with fill and taps (round's start)
     - 93.7% with fill
   * - third rebuild
     - counter_slice
     - ``9_eco``, SIGNOFF PASS
     - +1.7 (extracted)
     - 0.0
     - +13.8 / +2.8 (extracted)
     - 24 and 4 tiles at and over their tracks
     - 0 routing markers; drc, lvs and routing groups pass
     - 23,561 (sign-off)
     - 54.8%
   * - third rebuild
     - counter_engine
     - ``8_eco``, SIGNOFF OPEN (slack, electrical)
     - -2.5 (extracted)
     - -2.5
     - +15.4 / -1.2 functional; -15.1 / -7.9 in shift mode (extracted)
     - 200 and 4 tiles at and over their tracks, no overflow
     - 0 routing markers after the markers session; drc, lvs and routing groups pass
     - 56,588 (sign-off)
     - 70.3%
   * - top third ECO round, first run
     - counter_engine
     - ``9_eco``, slack and electrical groups open (-0.4 ps hold at FF, 6 slew pins), other groups not run
     - +2.6 (extracted)
     - 0.0
     - +14.5 / -0.4 in every mode (extracted)
     -
     - 0 routing markers on the router's own check
     - 55,927 (``make check-slvt``)
     -
   * - fourth rebuild
     - counter_slice
     - third ECO round, unfinished
     - +1.0 (``6_final``, extracted)
     - 0.0
     - +7.5 / -0.5 (``6_final``, extracted)
     - 24 and 4 tiles at and over their tracks
     - 0 routing markers
     - 23,440 (global route)
     - 54.8%
   * - fourth rebuild
     - counter_engine
     - detailed route, unfinished
     - -77.0 (global route)
     - -1,380.0
     - -36.0 / -79.4 (global route)
     - 201 and 5 tiles at and over their tracks
     - not run
     - 56,062 (clock tree)
     - 70.2%

Utilization of the top counts cells, taps and macros over the core. Top
placement 1 used the abstract of the placed slice. Top placement 2 used the
finished slice's views, whose clock-to-output arcs carry the slice's own
insertion while the top's clocks are still ideal, so its setup figure is
not comparable. Slice clock tree 2 counts cells without fill.

Records
-------

.. toctree::
   :maxdepth: 1

   first_synthesis
   slice_placement
   bench_build
   top_placement
   slice_clock_tree
   slice_route
   top_clock_tree
   top_placement_3
   slice_eco2
   top_clock_tree_2
   top_route
   slice_eco2_repair
   slice_eco3
   top_clock_tree_5
   top_placement_4
   top_route_2
   top_clock_tree_6
   top_clock_tree_7
   top_clock_tree_8
   top_clock_tree_9
   top_clock_tree_10
   top_clock_tree_10_closure
   slice_rebuild
   top_eco2
   rebuild_axi_reset
   rebuild_axi_reset_2
   top_eco2_rebuilt
   rebuild_3
   top_eco3
   rebuild_4
