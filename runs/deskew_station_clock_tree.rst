Top clock tree and hold repair
==============================

The top was resynthesized after the slice fix, which raised its flops from 9,722 to 10,430 (40 scan chains no
longer held them at 250 flops each, so the package now gives the top 44), and taken through placement, the clock
tree and hold repair twice. Both runs used the partition's routed views (core_clk insertion 129.5 to 189.1 ps in
the slow view).

First run (top-E)
-----------------

With the datapath band at 50% the placement's congestion check (five rip-up rounds) overflowed by 1,185 tracks,
all of it between x = 140 and 220 um beside the centre gap, at most 4 tracks a layer in a 0.57 um cell. Summed over
the band's height that is about 12 tracks short, so the band is now sized at 45%. It gained 5 um after the new
flops alone and another 6 um from the lower density, and the die is 382.8 x 176.0 um. The check then overflowed by
95 tracks, and by 7 once the partitions' scan ports had moved (below).

The tree itself met its budgets, but the repairs after it did not:

.. code-block:: text

    hold f32 before: -150.9 ps at FF
    hold f16 before: -328.4 ps at FF   (scan_out[121])
    5_hold f32 SS: setup wns -696.0 ps, tns -160591.7 ps

Three causes were found in the paths:

- Every ``scan_in`` and ``scan_out`` port was timed on the core clock outside shift, but the partition's first
  11 chains hold pclk registers and the top's last chain holds the APB registers. Those ports then made
  crossings at the pins: ``scan_out[48]`` was launched by pclk0 inside octet 0 and captured on the core clock at
  its 596 ps mean arrival (-696 ps), and hold repair strung 16 delay cells into it.
- The pipe inputs need about 50 ps of hold at the partition pins (the fast view's hold arc is 43 to 51 ps),
  because the partition's registers see pclk about 120 ps after its pin. The delay cells that repair added could
  not stand in the fenced rows south of the partitions, so they went north of them and each input detoured about
  200 um; a delay cell driving 19 fF took 245 ps at SS (-171 ps on ``u_octet0/pipe_rx_data[243]``).
- With the slow and fast corners loaded in one session, the divided clock took the slow corner's latency up to
  the divider at the fast corner too, so hold repair chased 1,844 misses that sign-off, one corner at a time,
  doesn't show.

Second run (top-F)
------------------

Each scan port is now timed on the clock of its chain, and each partition's chains enter beside it (octet 0's on
the west edge, the others' on the south edge of the channel west of their partition, under the partition's scan
pins). The fence is removed after placement. Setup is repaired after the tree at the slow corner alone, and hold
in five sessions of one mode and one corner each (f32, f16 and scan_shift at FF, then f32 and f16 at SS), with a
margin of 10 ps. Those sessions read the kit's clock gates without their ``when`` condition, as sign-off does,
since with the test enable held at 1 the stock views pass no edge in shift and every register behind a gate went
untimed there.

.. code-block:: text

    cts: top registers at 539.0 ps mean arrival (SS), partition insertion 159.3 ps
    cts: u_octet0/core_clk pin at 372.7 ps, its registers at 532.0 ps, -7.0 ps from the top's mean
    cts: u_octet1/core_clk pin at 330.4 ps, its registers at 489.7 ps, -49.3 ps from the top's mean
    cts: u_octet2/core_clk pin at 334.6 ps, its registers at 493.9 ps, -45.1 ps from the top's mean
    cts: u_octet3/core_clk pin at 376.4 ps, its registers at 535.7 ps, -3.3 ps from the top's mean

========================= ============ ============ ============ ============
Session                   Hold before  Hold after   Buffers      Minutes
========================= ============ ============ ============ ============
f32, FF                   -65.2 ps     +7.5 ps      5,596        8
f16, FF                   -83.3 ps     +10.0 ps     5            8
scan_shift, FF            -87.8 ps     +10.0 ps     183          7
f32, SS                   +3.6 ps      +13.8 ps     1            6
========================= ============ ============ ============ ============

After the hold sessions the slow corner reads -91.3 ps of setup in f32 (TNS -612 ps), on the synchronizer of the
root's ready flag and the context RAMs' read address and write data, which the repairs at global route are to
take up:

.. code-block:: text

    5_hold f32 SS: setup wns -91.3 ps, tns -612.1 ps, hold wns 13.8 ps, tns 0.0 ps
    u_clock_root.u_root_ready_sync.stage1$_DFF_P_/D                  -91.30
    u_deskew_engine.u_context_ram1.u_macro/raddr_in[4]               -88.32
    u_deskew_engine.u_context_ram1.u_macro/wdata_in[41]              -74.69

Placement of top-F gave +20.3 ps of setup and +21.6 ps of hold in f32 (ideal clocks, SS), and the tree with its
setup repair left -4.8 ps on one endpoint. Most of the 5,596 buffers in f32 stand on the pipe inputs, the deskew
RAMs' inputs (50 ps of hold at every corner) and scan paths between neighbouring flops. Global and detailed routing
of top-F, the ECO sessions on the routed database and the top's sign-off were not run in this session.
