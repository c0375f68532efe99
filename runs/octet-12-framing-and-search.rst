octet-12: the partition after the framing-error and search mends
=================================================================

The gearbox now ends a lane's lock at the header after a block with a framing error, and a search drops its
buffered bits and restarts once a FIFO entry has waited four cycles in a row (commit 7cced45). The partition was
laid out again by ``make octet-views`` from an empty build, with the flow files of commit 9839385 (those of the
partition are unchanged since octet-09), and signed off at commit 162fb41.

The RTL grew by 178 synthesized cells (34,975 to 35,153), mostly the backlog counters, and the floorplan, which is
derived from the synthesized area, grew with it (die 7,908.4 to 8,043.1 um2). Stage figures at f32 SS:

================================ ============== ==============
Stage                            Setup          Hold
================================ ============== ==============
placement, ideal clocks          +158.6 ps      -0.6 ps
clock tree and hold repair       +136.2 ps      +19.5 ps
global route                     +126.4 ps      +16.5 ps
detailed route (0 markers)       +126.3 ps      +11.9 ps
final                            +127.7 ps      +13.3 ps
================================ ============== ==============

The detailed route took 22.5 minutes at six threads (peak 10.5 GB). The f32 SS repair session found 94 slew or
capacitance misses on the routed wires, added two cells, and its incremental route stopped on a pin without an
access point (DRT-1231, at a gearbox flop's scan-enable pin), so every signal net was routed again, in 41 minutes
of the session's 2,466 s. The scan_shift FF session added 34 hold buffers (hold -4.8 to +10.0 ps). The other four
sessions found nothing to repair.

.. code-block:: text

    routed f32 SS: setup 126.3 ps, hold 19.8 ps, 94 slew or capacitance violations
    eco: 2 cells added, 4 nets rerouted
    eco: incremental route stopped (DRT-1231), routing every net again
    eco: rerouted f32 SS: setup 127.8 ps, hold 19.7 ps, 0 slew or capacitance violations
    routed scan_shift FF: setup 3566.5 ps, hold -4.8 ps, 0 slew or capacitance violations
    eco: rerouted scan_shift FF: setup 3566.4 ps, hold 10.0 ps, 0 slew or capacitance violations

``signoff run signoff/lane_octet.toml -j 6 --record`` (1,147 s) ends in SIGNOFF PASS with 26 checks passing; the
new figures are in ``runs/signoff.csv``:

.. code-block:: text

    PASS  slack        54 of 54 items passed, 453 s
    PASS  gatesim      24 of 24 items passed, 1038 s
    PASS  mutants      2 of 2 items passed, 1147 s
    SIGNOFF PASS lane_octet: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

============================== ================== ==================
Sign-off figure                octet-09           octet-12
============================== ================== ==================
setup, f32 SS                  +124.4 ps          +127.6 ps
hold, scan_shift FF            +5.0 ps            +10.0 ps
hold, f32 and f16 FF           +10.9 ps           +13.3 ps
power                          13.41 mW           13.52 mW
static drop (VDD / VSS)        0.14%              0.12% / 0.12%
synthesized cells              34,975             35,153
wire length                    145,897 um         147,490 um
mutants caught, all            27 of 30           26 of 30
mutants caught, control        18 of 20           19 of 20
lines, branches                218/218, 115/116   223/223, 116/117
============================== ================== ==================

The record step wrote the figures instead of comparing them (``record`` not applicable). The mutant draw changed
with the RTL; its survivors are listed in doc/verification.rst, and ``rtl/octet_reset.sv:42`` (the pclk side's reset
held off) is new among them.
