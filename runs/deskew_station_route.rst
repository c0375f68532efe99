Top global and detailed route (top-G)
=====================================

The top was routed from the hold-repaired database of top-F (``5_hold.odb``) on the octet-07 partition views,
with signals on M2 to M7 and clocks on M4 to M7. The ECO sessions were left out of this run
(``make top-final TOP_ECO_SESSIONS=``), so the routed database went to the final stage unrepaired and the sign-off
run judges it as routed.

Global route
------------

.. code-block:: text

    [INFO GRT-0096] Final congestion report:
    M2              777259        259256           33.36%             0 /  0 /  0
    M3              955166        305070           31.94%             0 /  0 /  0
    M4              917545        293619           32.00%             0 /  0 /  0
    M5              867929        218104           25.13%             0 /  0 /  0
    M6              906098        234216           25.85%             0 /  0 /  0
    M7             1342921         49096            3.66%             0 /  0 /  0
    Total          5766918       1359361           23.57%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 936896 um
    grt: before repair setup -353.7 ps, tns -85983.4 ps, hold -40.5 ps

The centre cut (review finding R10) and the pair channels route without overflow. Before repair the global-route
estimate showed 220 slew and 3 capacitance misses on long nets, and -353.7 ps of setup behind them. Repair
inserted 413 buffers for the electrical misses and then took setup from -212.0 ps to +5.1 ps (88 buffers, 195
resizes), but the incremental global route that followed left -32.3 ps (TNS -49.2 ps) and -40.5 ps of hold at SS,
both for the routed database's repair.

Detailed route
--------------

========== ============ ==========
Iteration  Violations   Minutes
========== ============ ==========
0          43,698       26
1          11,314       23
2          8,997        21
9          151          1
63         161          4
========== ============ ==========

The route took 3 hours 25 minutes at 10 threads (peak 30.3 GB) and ended with 161 violations, all of them at
y = 97.7 to 97.9 um, the partitions' north edge: shorts, spacing and end-of-line markers on M5 (142), M6 (14), V4 (3) and M4 (2),
between the top's wires to the partitions' north pins (``lane_data``, ``cfg_lane_number``, ``lane_error``,
``lane_marker``, ``lane_lock``) and the partitions' supply wires (VDD 98 times, VSS 14). The markers did not fall
after iteration 9, so they are systematic: the partition's north pins on M5 stand beside the ends of its M5
supply straps, and the router cannot reach them without touching a strap. The fix is in the partition's pin
placement (pins clear of the strap columns, or on M4 with M5 only over the pin), which rebuilds both levels.
Antenna check: 0 net and 0 pin violations.

What was not run: the ECO sessions, and the flow's own reports of the final database (stopped to give their
threads to the sign-off run).

Sign-off
--------

``signoff run signoff/deskew_station.toml -j 8`` was run on the result (octet-07 partition views).

.. code-block:: text

    FAIL  structure    fail constant_output: 12 constant outputs ... ll_seg_port[0], ll_seg_port[10], ...
    FAIL  crossings    fail unlisted/f32: pipe0_rst_n (asynchronous) to u_octet0.pipe_rst_n (pclk0), ...
                       fail synchroniser/ctl_rate_f16: matches no crossing that an earlier entry has not taken
    FAIL  lvs          fail shorts: VDD to cfg_lane_number[14] ..., VSS to cfg_lane_number[13] ... lane_data[23]
    FAIL  electrical   fail slew/f32/SS: 11723 pins over; worst slice[14].u_slice.stage_word[78]$_DFFE_PP_/SE 901.1 ns
    FAIL  slack        fail setup/f32/SS: -0.10864 ns, u_clock_root.u_core_reset.rst_out_n to slice[0].u_slice.marker_deferred[0]
                       fail hold/f16/SS: -0.20016 ns, u_clock_root.settle[3] to u_clock_root.u_root_ready_sync.stage1
                       fail hold/scan_shift/FF: -0.089355 ns, apb_pwdata[0] to u_apb_interface.u_apb_crossing.request_wdata[0]
    FAIL  ir           fail drop/VDD: 13.213 % (at most 2), 92.5 mV at u_deskew_engine.u_context_ram1.u_macro
                       fail drop/VSS: 19.335 % (at most 2), 135 mV at u_deskew_engine.u_context_ram0.u_macro
    FAIL  drc          fail rule/M5.AUX.3: 28 of 'M5 may not bend' at (218.83, 97.86) ... and 25 more
                       fail rule/M5.S.2: 4 of 'Min. vertical spacing between M5 : 40nm' at (309.52, 97.86) ...
    PASS  design, equiv, placement, bench, grid, coverage, gatesim, rtl, power, parasitics, corners, macros, mutants

The routing, clocks, sdc, constrained, exceptions, levels and record checks had not finished after 50 minutes
(their timing audits were still running) and have no result from this run.

The largest miss is the top's ``scan_en``: it drives 10,435 scan flops unbuffered, as the partition's did before
octet-07, so the same buffering at placement is the first fix. The setup miss is the core reset's fanout, and the
hold misses are what the ECO sessions would have repaired; in f16 the root-ready synchronizer's first stage is
timed from core_pll into the divided clock and needs its crossing written into the constraints. The drop is
highest at the two context RAMs in the centre gap, where the RAMs' M4 supply stripes reach the mesh only through
the M5 straps of the RAM grid. Each miss stands in signoff/pending with its figure.

Clock and constraint checks
---------------------------

The clocks, sdc, constrained and exceptions checks, which had not finished in the run above, ran on their own on
the same database (``signoff run --only sdc,constrained,exceptions,clocks -j 3``, 111 min):

.. code-block:: text

    FAIL  clocks       17 of 24 items passed, 6666 s
            fail port_skew/f32/SS/core_pll: 0.10235 ns (at most 0.05), u_clock_root.u_root_ready_sync.data_out$_DFF_P_/CLK at 0.6737, mean 0.5713; 2 of 1185 port registers over
            fail slew/f32/TT: 156.11 ps (at most 60), u_deskew_engine.u_engine_pipeline.merge_fields0[1]$_DFF_P_/CLK; 161 of 10450 pins over
            fail port_skew/f32/FF/core_pll: 0.055973 ns (at most 0.05), u_clock_root.ll_phase$_DFF_P_/CLK at 0.2908, mean 0.3468; 2 of 1185 port registers over
    PASS  constrained  26 of 26 items passed, 6666 s
    PASS  exceptions   3 of 3 items passed, 6666 s
    PASS  sdc          35 of 35 items passed, 6669 s

The two port registers over their skew are the root-ready synchronizer's output flop and the ``ll_phase`` flop,
both in the clock root. The slew misses are at TT only, on 161 clock pins of the engine pipeline.
