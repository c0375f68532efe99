Integration notes
=================

The station is delivered as the hardened top ``deskew_station`` with four copies of the hardened partition
``lane_octet`` inside it. Chip integration sees the top only. These notes give what the switch must provide and
what it can rely on at the boundary.

Placement and pins
------------------

The station is a rectangle of 384.5 x 178.2 um (2.2:1) whose long south edge abuts the PHY. The PIPE pins of octet k
lie on the south edge in PHY lane order, octet 0 at the west. The ``ll_`` bus leaves on the north edge in bit order
from west to east. APB, the core clock, the reset and rate inputs and the scan ports are on the west edge. Signals
route on M1 to M7 inside the station, and M8 and M9 carry its power mesh, which the chip's bumps feed from above.

Clocks
------

========================= ==============================================================================
Input                     Requirement
========================= ==============================================================================
``core_pll_clk``          1.0 GHz from the switch PLL, in every functional mode
``pipek_pclk``            the PHY octet's receive clock, 1.0 GHz at 32 GT/s and 500 MHz at 16 GT/s
``apb_clk``               100 MHz, asynchronous to the rest
``scan_clk``              100 MHz, used only with ``scan_mode`` high
========================= ==============================================================================

At 16 GT/s the switch drives ``ctl_rate_f16`` high while every port is down. The station then runs its core on the
divided clock. The link layer must capture ``ll_`` on the rising edges of that clock, whose phase it finds from
``ll_phase``: a rising edge of the divided clock follows each ``core_pll`` cycle in which ``ll_phase`` is high. At
32 GT/s the bus is captured on every ``core_pll`` edge.

Resets and start-up
-------------------

Each reset input is asynchronous and can be asserted alone. The minimum lengths are in the specification. After
``core_rst_n`` rises, the station clears its context RAMs, which takes 32 core cycles after the reset synchronizer
releases. APB transfers issued meanwhile wait. Software then writes PORT_CFG for each port and reads PORT_LOCK until its ports are deskewed.

Link-layer bus
--------------

The bus has no backpressure. A port's word occupies the segments from p mod 8 upward, with its port number in
``ll_seg_port``. Bytes from a block that arrived with a framing error are delivered with their byte enable low, so
the link layer can drop the packet that holds them. Such a block also ends its lane's lock and restarts the port,
which can stop reading before the block, so its bytes may not be delivered at all. The port delivers again after the
link's recovery training has relocked the lane on an EIEOS and the port has acquired anew.

Scan
----

With ``scan_mode`` high every clock root takes ``scan_clk``. Chains hold at most 250 flops and stay within one
functional clock domain. The clock divider, the glitch-free mux's select registers and the reset synchronizers are
not scanned.

Hand-off views
--------------

``make octet-views`` writes the partition's abstract LEF, its Liberty views (one file per corner, each written in a
session of its own from an SDC without a driving cell on the clock ports) and its GDS into ``build/lane_octet``.

``make top-views`` writes the top's views from its final database into ``build/deskew_station/handoff``:

===================================== ====================================================================
File                                  Contents
===================================== ====================================================================
``deskew_station.gds``                the layout, with the partitions as cells of their own and the RAMs
                                      as empty cells, since the kit's register files have no layout
``deskew_station.lef``                the abstract
``deskew_station.v``                  the netlist, with the partitions and RAMs as instances
``deskew_station.spef``               the parasitics of the top's own wires, at the kit's one extraction
                                      corner
``deskew_station_slow.lib``, ...      the timing model in f32 at SS, TT and FF (``slow``, ``typical``,
                                      ``fast``), one corner a session, with the built clock tree and
                                      extracted wires
``deskew_station_f32.sdc``, ...       the constraints of each mode (``f32``, ``f16``, ``scan_shift``) as
                                      the timer resolved them, in ps, with every port delay as a number
                                      against a reference pin of its clock, so that the file needs no
                                      procedure of the sign-off command
===================================== ====================================================================

The views of a layout that has not been signed off carry its timing as it stands.
