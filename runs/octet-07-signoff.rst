octet-07: partition rebuilt and signed off again
================================================

The partition was rebuilt from placement with ``scan_en`` buffered at placement (413 buffers) and with the ECO
stage passing a clean routed database on unchanged, and ``signoff run signoff/lane_octet.toml -j 6`` was run on
the result (17 minutes).

.. code-block:: text

    PASS  routing      6 of 7 items passed
            fail pending/rules/*: nothing fails under the pending row lane_octet:routing:rules/*: remove the row
    PASS  drc, lvs, electrical, gatesim  (each failing only on its stale pending row)
    OPEN  slack        53 of 54 items passed
            fail hold/scan_shift/FF: -0.003193 ns (at least 0), scan_in[10] to g_lane[7].u_fifo.low_word[2][20]$_DFFE_PP_/SI
    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught
    SIGNOFF FAIL lane_octet (not signed off): 19 passed; failed: gatesim, routing, drc, lvs, electrical; open: mutants, slack, record

Every item that the first run failed on now passes: no router marker, no DRC or LVS item, no slew or capacitance
miss, and all 25 gate-level runs. Those checks failed only because their pending rows still stood, and the rows
are removed.

======================================= =============== ===============
Figure                                  octet-07        limit
======================================= =============== ===============
setup slack, f32 SS                     +124.8 ps       0
hold slack, f32 and f16 FF              +4.4 ps         0
hold slack, scan_shift FF               -3.2 ps         0
clock arrival, core_clk mean at SS      192 ps          250
clock skew                              35 ps           40
IR drop                                 0.14%           0.5%
power on the workload                   13.4 mW
placed cells                            38,614
======================================= =============== ===============

Shift hold
----------

The miss is a scan input into its chain's first flop. The input delay counts from a register at the mean arrival
of scan_clk, 154 ps at FF with the early derate, and the flop's clock arrives at 185 ps, while the path is one port
buffer (37 ps). The flow's own reports had read +19.6 ps here. With the scan enable held at 1 in shift, the kit's
clock gate views pass no edge (their arcs carry ``when (ENA) + (!ENA * SE)``), so OpenSTA left every register
behind a gate untimed in shift, and the shift hold repair after the tree never saw these paths. Sign-off removes
the condition. The repairs now read a run-time copy of the sequential views without it, and the same session then
reads -4.9 ps on this path.

The ECO stage now runs once for each mode and corner, with one corner loaded as sign-off loads them. On the routed
database it found nothing to repair in f32, f16 and scan_shift at SS, and in scan_shift at FF it inserted 34 hold
buffers and destroyed the wires of 68 nets. The incremental detailed route then stopped with a connectivity
break on ``cfg_lane_number[6]``, a port net that the stage holds untouched, as the first ECO attempt of octet-06
had on an untouched net. The row stays in signoff/pending with the figure above. What remains to try is to
destroy the wires of the nets the router names as well, or to route every net again on the kept guides.
