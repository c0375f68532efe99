Second round of repair sessions on the routed top (top-M)
========================================================

top-M is the fix stage of commit b14110b run on top-L (runs/deskew_station_top_l.rst): the seven repair sessions of
the ECO stage (eco.tcl, one mode and corner a session) run again on top-L's routed database, each on the extraction
of its input, and the route script of commit 2bbc918 (fresh global route, then a full detailed route) routes the
result. The stages ran as ``make top-fix -o top-spot -o top-eco`` and ``make top-final -o top-fix -o top-spot
-o top-eco``. The grid, placement and tree are top-G's, as for top-K and top-L.

Repair sessions
---------------

.. code-block:: text

    routed f32 TT: setup 59.4 ps, hold 1.5 ps, 98 slew or capacitance violations
    eco: 1 cells added, 0 nets to route
    routed f32 SS: setup -155.3 ps, hold 15.2 ps, 215 slew or capacitance violations
    [INFO RSZ-0034] Found 295 slew violations.
    [INFO RSZ-0038] Inserted 209 buffers in 286 nets.
    (repair_timing, final row) WNS +20.825 ps, 0 violating endpoints, on the placement estimates of the new nets
    eco: 235 cells added, 706 nets to route
    routed f16 SS: setup 116.4 ps, hold -82.0 ps, 33 slew or capacitance violations
    eco: 3 cells added, 6 nets to route
    routed scan_shift SS: setup 4191.3 ps, hold -59.6 ps, 33 slew or capacitance violations
    eco: 1 cells added, 2 nets to route
    routed f32 FF: setup 200.1 ps, hold -31.2 ps, 39 slew or capacitance violations
    [INFO RSZ-0046] Found 258 endpoints with hold violations.
    eco: 244 cells added, 484 nets to route
    routed f16 FF: setup 321.3 ps, hold -41.0 ps, 39 slew or capacitance violations
    eco: 8 cells added, 15 nets to route
    routed scan_shift FF: setup 4404.3 ps, hold -44.8 ps, 39 slew or capacitance violations
    eco: 11 cells added, 21 nets to route

Each session after the first reads the nets that an earlier session touched on their placement estimates, so its
opening figures mix extraction and estimates; the f16 SS session's hold of -82.0 ps is such a reading.

Route
-----

1,255 nets without wires; every signal wire destroyed, fresh global route, full detailed route: 0 markers after 10
passes in 4,773 s at 10 threads (peak 31.6 GB). Violations after each pass:

.. code-block:: text

    42518 10678 8676 437 40 14 13 13 0

The final stage's reports (report.tcl, extraction written and read back) read f32 SS setup -90.2 ps (TNS -6.31 ns),
169 slew misses and one capacitance miss, and f32 FF hold -33.9 ps (TNS -0.28 ns).

Sign-off
--------

``signoff run signoff/deskew_station.toml -j 8 --record --out build/signoff/deskew_station`` on the final database
and GDS of top-M, flow at commit b14110b, every check, 3,893 s:

.. code-block:: text

    FAIL  clocks       20 of 24 items passed, 3893 s
            fail slew/f32/TT: 139.31 ps (at most 60), slice[7].u_slice.stage_word[48]$_DFFE_PP_/CLK; 1 of 10450 pins over
            fail port_skew/f16/SS/core_pll: 0.061509 ns (at most 0.05), u_clock_root.ll_phase$_DFF_P_/CLK at 0.5421, mean 0.4806; 1 of 1 port registers over
            fail slew/f16/TT, slew/scan_shift/TT: the same pin
    OPEN  ir           0 of 2 items passed, 1703 s
            fail drop/VDD: 3.5847 % (at most 2) ...  fail drop/VSS: 3.9034 % (at most 2)
    OPEN  electrical   1 of 19 items passed, 1733 s
            fail slew/f32/SS: 169 pins over; worst place9528/A 0.7474 ns (at most 0.32), _083456_/A1 0.622 ns (at most 0.32)
            fail capacitance/f32/SS: 1 pins over; worst hold18258/Y 27.86 fF (at most 23.04)
            fail slew/f32/TT: 75 pins over; fail slew/f32/FF: 58 pins over (the same in f16 and scan_shift)
    OPEN  slack        55 of 63 items passed, 1736 s
            fail setup/f32/SS: -0.090151 ns (at least 0), u_clock_root.u_rate_sync.data_out$_DFF_P_/QN to u_octet3/cfg_rate_f16; 178 of 23624 endpoints miss, by 6.277 ns in all
            fail output_setup/f32/SS: -0.032444 ns (at least 0), u_unstripe.segment[6].u_segment.segment_data[105]$_DFFE_PP_/QN to scan_out[36]; 1 of 1355 endpoints miss
            fail hold/f32/TT: -0.018771 ns (at least 0), u_apb_interface.u_registers.cfg_lane_number[65]$_DFF_P_/QN to slice[7].u_slice.low_error[1]$_DFFE_PP_/SI; 9 of 23584 endpoints miss
            fail hold/f32/FF: -0.03394 ns (at least 0), the same path; 24 of 23584 endpoints miss, by 0.2831 ns in all
            (hold in f16 and scan_shift at TT and FF: the same path)
    PASS  routing, drc, lvs, power (152.6 mW) and the other checks
    SIGNOFF FAIL deskew_station (not signed off): 25 passed; failed: clocks; open: ir, slack, electrical

Against top-L:

- Better: setup WNS in f32 SS -90.2 ps (top-L -155.0 ps), slew misses at SS 169 (211). f16 setup and scan_shift
  hold at SS stay met.
- Worse: setup TNS 6.28 ns on 178 endpoints (4.46 ns on 116); hold -33.9 ps at FF on 24 endpoints and -18.8 ps at
  TT (top-L -10.0 ps at FF on 13, met at TT); one scan output 32.4 ps late (20.0 ps).
- Clocks fail. The route destroys and routes every net, the clock tree's too. The leaf net
  ``clknet_leaf_816_core_clk_datapath`` (a BUFx8 driving ten registers over 29.1 um of pin spread, the same net in
  both layouts) carries 23.1 fF in top-M's typical extraction against 13.2 fF in top-L's, and its registers' clock
  pins see 139.3 ps of slew (top-L 46.0 ps at the same pin, the worst there too). In the final stage's f32 FF
  report, the worst hold path captures at ``slice[7].u_slice.low_error[1]`` 438.6 ps after the clock's edge and
  launches at an APB register at 322.9 ps. The port skew of core_pll reaches 61.5 ps in f16 SS.
- 71,469 placed cells (+503) and cell area 9,931.8 um2 (+77.0 um2); 809 mm of signal wire.

Decision: top-L stays the reference layout. The second round is off in the committed flow (``TOP_FIX_SESSIONS``
names its sessions, empty by default), so that on top-G's stages ``make top-final`` gives top-L again; it was
rebuilt so, and its final database is byte-identical to the one signed off. A round that helps needs a route that
keeps the tree's wires.

Own checks on top-M
-------------------

On copies of top-M's final database and sign-off folder (``CHECK_OUT=build/checks_m``): ``make slvt-share`` passed,
``make scan-shift-sim`` passed (164 chains, no mismatched bit) and ``make ram-drop`` failed at 3.29% on VSS, as on
top-L, since the grid is the same. ``make flat-timing`` and ``make clock-insertion`` were started on top-M and had not
finished when the machine stopped; they have no result, and ``make idle-power`` was not run.
