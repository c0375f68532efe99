Hold repair that keeps off the slow corner's critical paths (top-O)
====================================================================

top-O is top-N (runs/make-signoff-clean.rst: the committed grid, placement and tree of ``make signoff`` at commit
42427ad) from its tree onwards, with one change to the hold sessions and one to the global-route stage. It was run
stage by stage in a scratch folder, at five OpenROAD threads and eight router threads, beside top-N's sign-off run.

Cause
-----

top-N's tree stage ends at f32 SS setup -4.8 ps (``5_cts`` log, after its setup repair), and after the five hold
sessions the stage report reads -178.9 ps (TNS -578.7 ps). The worst path, into a context RAM's write data, carries
three delay cells that add 288 ps at SS:

.. code-block:: text

    Startpoint: u_deskew_engine.u_engine_pipeline.write_stage_port[3]$_DFF_P_
    Endpoint: u_deskew_engine.u_context_ram1.u_macro
     ...
      1    0.81   26.92   13.65 1414.43 v _076487_/Y (OAI21x1_ASAP7_75t_L)
      1    0.50   24.98   78.25 1492.68 v hold13848/Y (HB4xp67_ASAP7_75t_L)
      1    0.78   17.60   31.85 1524.54 v _076488_/Y (AO32x1_ASAP7_75t_SL)
      1    1.33   35.87   85.26 1609.80 v hold13849/Y (HB4xp67_ASAP7_75t_L)
      1    2.49   10.93   27.40 1637.20 v place6707/Y (BUFx6f_ASAP7_75t_L)
      1    6.70  103.41  124.25 1761.44 v hold13850/Y (HB4xp67_ASAP7_75t_L)
                77.61    2.13 1763.57 v u_deskew_engine.u_context_ram1.u_macro/wdata_in[43] (fakeregfile_32x46)
                                -178.91   slack (VIOLATED)

On the tree's database at FF, the same pin has a short path from another register (``merge_fields1[3]``) that
joins the long one at ``_076487_`` and misses the RAM's 50 ps hold by 30.0 ps, while the long path has 418.3 ps of
setup slack at FF. The hold repair keeps a delay cell off a path only where the setup slack that it sees is too
small, and a hold session loads one corner, so at FF it saw room on the shared tail and filled it.

Change
------

In the hold sessions at FF (``hold.tcl``), and in the repair sessions' hold repair at FF (``eco.tcl``), the late
derate of data delays is raised from the constraints' 1.05 to 2.0 while hold is repaired, so that setup at FF reads
about what it reads at SS (the slow corner's delays were 1.6 to 2.5 times the fast corner's on the paths read: the
long path above reads -64.0 ps at FF with the derate). Hold is timed on early delays and does not change.

Results
-------

Hold sessions on top-N's tree, the same five sessions and order: f32 FF 5,579 delay cells (top-N 5,586) for 3,379
endpoints, scan_shift FF 182 (182), f32 SS 1 (1), f16 none; hold at the end of each session +10.0 ps at FF.

======================================= ==================== ====================
After the hold sessions (stage reports) top-N                top-O
======================================= ==================== ====================
f32 SS setup WNS / TNS                  -178.9 / -578.7 ps   -4.6 / -4.6 ps
f32 SS worst endpoint                   context RAM 1 wdata  datapath clock gate enable (as after the tree)
f32 SS hold                             +13.9 ps             +13.9 ps
f32 FF setup / hold                     +215.6 / +10.0 ps    +215.6 / +10.0 ps
======================================= ==================== ====================

Global route, the stage script of the committed flow (``grt.tcl``), f32 at SS on the global route's parasitics:

======================================= ==================== ====================
Global route                            top-N                top-O
======================================= ==================== ====================
before repair, setup WNS / TNS          -354.9 / -41,183 ps  -389.8 / -27,785 ps
before repair, hold                     -54.0 ps             -32.8 ps
after repair_design, setup WNS / TNS    -320.7 / -14,866 ps  -107.9 / -7,637 ps
after repair, setup WNS / TNS           -85.2 / -7,497 ps    -12.8 / -28.6 ps
after repair, hold                      -54.2 ps             -32.9 ps
overflow                                none                 none
wire                                    936,095 um           946,632 um
======================================= ==================== ====================

The repair's buffer removal
---------------------------

With the committed stage script, top-O's ``repair_timing`` stopped in its first iteration, on a path from the core
reset synchronizer, with

.. code-block:: text

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (258, 225) usage=65535 limit=3400

a usage counter of the incremental global route run below zero. It stopped at the same edge with the incremental
route closed and opened again between ``repair_design`` and ``repair_timing``, and again at four threads instead of
five. With buffer removal left out of the repair's moves (``-sequence vt_swap,sizeup,swap,buffer,clone,split``;
the other moves and their order as the default) the stage ran through with the figures above. top-N's repair
had removed 11 buffers with that move.

Detailed route
--------------

Run at eight threads on top-O's global route; results below when recorded.
