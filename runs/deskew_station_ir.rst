Top static drop: grid and feed-point trials (top-G)
===================================================

The sign-off run of top-G read 13.2% of static drop on VDD and 19.3% on VSS, against 2.0% for the top. To find
where the drop arises, the routed database of top-G was analysed again with OpenROAD's ``analyze_power_grid`` in
a scratch session. Each instance carried its power from that run's power report, each deskew RAM 3.0 mW and each
context RAM 1.5 mW more, and each partition 13.4 mW (octet-07). Layer resistances were those that sign-off uses,
with 0.401 ohm a square on M7 to M9. The first trial repeats the sign-off figure exactly, so the others compare
with it. Only VDD was analysed.

.. code-block:: text

    trial 0, top-G as routed
    Average IR drop  : 4.65e-02 V
    Worstcase IR drop: 9.25e-02 V
    Percentage drop  : 13.21 %

========================================================================== ============ =============
Trial                                                                      Worst drop   Mean drop
========================================================================== ============ =============
0: top-G as routed, one 1.6 um point a bump                                13.21%       46.5 mV
1: M8 and M9 straps of 2.0 um halfway between the grid's own               9.14%        33.3 mV
2: trial 1, points 4 um apart on the rail's M9 straps under a 16 um pad    5.44%        13.4 mV
3: trial 2, M7 straps halfway between the grid's own                       4.70%        12.2 mV
========================================================================== ============ =============

The mean drop is set by the M8 and M9 mesh and by how the bumps feed it. With one point a bump, the current of
about 20 mA spreads from a 1.6 um square into a mesh of 1.6 um straps at 21.6 um, and most of the drop arises
within a few microns of the point. Halving the mesh's pitch and feeding each strap under the pad's footprint
takes the mean from 46.5 to 13.4 mV.

The worst drop then stands at the deskew and context RAMs in the RAM row (y = 100 to 120 um), about 2.5 points
above the logic around them. Each RAM draws about 9 mA through its M4 stripes and the M5 straps above them into
the M6 straps, 0.288 um wide at 8.64 um, which carry it sideways to the M7 straps at up to 10.8 um. Halving the M7
pitch (trial 3) shortens that path and helps by 0.7 points. M7 carries 3.7% of the signal wiring at global route,
so the grid can take more of it.

Outcome
-------

The M8 and M9 straps of trial 1 go onto the routed top in the final stage (``flow/deskew_station/mesh.tcl``),
since they touch no signal layer, and the feed points follow the pad of trial 2 (``bump_sources.py``). The M7
straps of trial 3 need a new route, so they are in the grid stage for the next build of the top from its grid.
With the measures of trial 3 the top still misses 2.0%. The RAM row needs a denser M6 and M7 over the RAMs, which
has not been tried.

RAM power and the grid over the RAMs and partitions (top-J)
-----------------------------------------------------------

The requirements take 3 mW for each 64x64 RAM and 1.5 mW for each 32x46 RAM in the drop analysis. sign-off adds
its ``macro_mw`` figures to the power that a RAM's Liberty view gives on the workload, and that view gives 3.385 to
3.415 mW for a deskew RAM and 5.511 mW for a context RAM (top-J's power report). With the figures themselves as
adders, as up to top-J, the analysis took each deskew RAM at 6.4 mW and each context RAM at 7.0 mW, 65 mW more than
the requirements over the 18 RAMs. Adders of the requirements' figures less the views' power (-0.40 and -4.01 mW)
passed ``signoff validate`` but stopped the power and drop checks of top-K's run, since sign-off takes no adder below
zero. The configuration now has no adder, so sign-off takes the RAMs at their Liberty power, and the own check
``make ram-drop`` takes them at the requirements' figures (runs/deskew_station_top_k.rst).

The trials below ran on top-J's final database in scratch sessions of OpenROAD's ``analyze_power_grid``, with sign-off's
layer resistances, the instance powers of top-J's sign-off power report, each partition at 13.4 mW, and the feed
points of ``bump_sources.py`` as 1.6 um squares on M9. Grid changes were made with ``pdngen`` on a copy, over the
routed wires, so they show the drop only: the M6 and M7 straps would need a new route. Trial 4 reads 4.95% where
sign-off read 5.11% for the same layout.

=============================================================================== ========= ========= ===========
Trial                                                                           VDD       VSS       Worst place
=============================================================================== ========= ========= ===========
4: top-J as routed, RAMs at 6.4 and 7.0 mW                                      4.95%               RAM row
5: trial 4 with M6 at 4.32 um and M7 at 5.4 um over each RAM                    4.14%               RAM row
6: top-J as routed, RAMs at 3.0 and 1.5 mW                                      2.56%     3.29%     partitions' pins
7: trial 6 with M6 straps in between over the partitions                        2.48%
8: trial 7 with M7 straps in between over the partitions                        2.45%
9: trials 5 and 8 together, RAMs at 3.0 and 1.5 mW                              1.78%     2.37%     partitions' pins (VSS)
=============================================================================== ========= ========= ===========

With the requirements' RAM power the drop falls by about half, and the worst place moves from the RAM row to the
partitions' supply pins, which the top reaches through its M6 straps; on VSS, whose bumps in the partitions' row stand
at four places against VDD's six, the drop is worse. A fourth set of M8 and M9 straps at 10.8 um was tried on trial 8
and ``pdngen`` placed none beside the two sets that stand there.

Outcome: the grid stage (``flow/deskew_station/pdn.tcl``) now has the M6 straps in between over the whole core and
M6 and M7 at half pitch over each RAM, which together with the denser M7 already there stand for trial 9. They need
a top built again from its grid stage, which has not run. Trial 9 still misses 2.0% on VSS (2.37%): the next place
to look is the partitions' supply pins under the VSS bumps.
