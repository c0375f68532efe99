A route after the repair sessions that keeps the untouched wires, and core_pll's port balance (top-P)
=====================================================================================================

top-P is top-O (runs/deskew_station_top_o.rst) up to and including its seven repair sessions, followed by a second
f32 TT session with the port balance of commit 9a793a3 and by the route stage of that commit, which keeps the wire
of every net that no session touched. It was run stage by stage in a scratch folder with the committed stage
scripts: top-O's sessions at six OpenROAD threads, the second f32 TT session and its extraction at ten, the route
at ten router threads. The route did not finish (below), so top-P has no final database and no sign-off run.

Cause
-----

On top-O the repair sessions reached +20.2 ps of f32 SS setup on their estimates, which time every routed net as
extracted and every touched net on its Steiner tree. The route after the sessions then destroyed every signal wire
and routed the block again from a fresh global route, and sign-off read -171.9 ps: the sessions' repairs had been
sized against wires that no longer existed. The sessions touch few nets (3,709 of 74,425 were without wires after
the seven sessions).

core_pll's port skew on top-O was 67.7 ps in f32 SS (limit 50) at its one port register, ``ll_phase``. Sign-off's
clocks check compares each port register with the mean arrival of the clock's registers in each mode. In f32,
core_pll clocks the whole datapath (mean 594.7 ps at SS); in f16 it clocks only the clock root's twelve registers
(mean 479.7 ps), which hang on a tree of their own (``core_pll_clk_regs``), 11 of them at 474.1 to 477.4 ps. The
two means are 115 ps apart at SS, so no arrival of ``ll_phase`` can lie within 50 ps of both. The sign-off run's
items for top-O:

.. code-block:: text

    port_skew/f32/SS/core_pll fail 0.067716 ns (at most 0.05), u_clock_root.ll_phase$_DFF_P_/CLK at 0.527, mean 0.5947
    port_skew/f16/SS/core_pll pass 0.047377 ns (at most 0.05), u_clock_root.ll_phase$_DFF_P_/CLK at 0.527, mean 0.4797
    port_skew/f32/TT/core_pll pass 0.044502 ns (at most 0.05), u_clock_root.ll_phase$_DFF_P_/CLK at 0.4001, mean 0.4446
    port_skew/f16/TT/core_pll pass 0.039165 ns (at most 0.05), u_clock_root.ll_phase$_DFF_P_/CLK at 0.4001, mean 0.3609

Changes (commit 9a793a3)
------------------------

- ``eco_route.tcl`` destroys only the wires of the nets that a session touched, of the nets that the router names
  on DRT-1231 (``route_retry.sh``), and of every scan-enable net; all other wires stay. It counts the kept nets and,
  after the route, how many of them changed their wires. After the attempts below this mode became an option
  (``TOP_ROUTE_KEEP=all``), and the default is top-O's route again, which keeps only the untouched clock nets.
- ``clock_eco.tcl`` / ``eco.tcl``: the typical-corner session measures ``ll_phase``'s arrival, the f32 mean of
  core_pll (``mean_clock_arrival``, no derate) and the mean of the registers below the root registers' tree
  (``clknet_0_core_pll_clk_regs``). If the f32 figure (mean less ``ll_phase``) or the f16 figure (``ll_phase``
  less the root registers' mean) exceeds 25 ps at TT, ``ll_phase``'s own clock buffer is fed from the tree's root
  net instead of a leaf, one buffer earlier, and BUFx2 stages are added ahead of the tree's first buffer until the
  f32 figure is within 25 ps. The slow corner's clock delays were 1.32 times the typical ones on top-O, so 25 ps at
  TT stands for about 33 ps at SS. The session no longer moves the register a second time once it has a clock
  buffer of its own.

The root registers' own paths move with their clock. On top-O's sign-off run their least slack was 128.3 ps of
setup (``pll_select`` into the PLL clock gate's enable, f32 SS) and 117.0 ps of hold (``settle[3]`` into the root
ready synchronizer, f32 FF), so a shift of about 60 ps at SS leaves them positive; the divided clock moves with the
divider.

The port balance, in sessions only
----------------------------------

On top-O's routed database (``5_eco.odb``) with its extraction, the f32 TT session of commit 9a793a3 (not routed, not
signed off):

.. code-block:: text

    clock eco: ll_phase register 72.9 um from its port, on a clock buffer of its own
    clock eco: u_clock_root.ll_phase$_DFF_P_ at 400.1 ps, datapath mean 444.6 ps, root registers' mean 360.9 ps (12): f32 44.5 ps, f16 39.2 ps
    clock eco: clkport_ll_phase17338 now fed from clknet_0_core_pll_clk_regs
    clock eco: 4 delay stages ahead of the root registers' tree: u_clock_root.ll_phase$_DFF_P_ at 421.8 ps, f32 22.8 ps, f16 9.7 ps
    eco: 4 cells added, 5 nets to route

The figures before the edit equal the sign-off run's at TT (400.1, 444.6 and 360.9 ps). A first form of the
procedure, which read arrivals with ``arrival_max_rise``, read 426.9 ps for the same pin: that property carries the
constraints' 5% late derate, which the means do not, and was dropped.

top-P's second f32 TT session, on top-O's session output (3,648 signal nets still without wires, so the routed
figures will differ), made the same edit:

.. code-block:: text

    clock eco: u_clock_root.ll_phase$_DFF_P_ at 367.2 ps, datapath mean 432.7 ps, root registers' mean 357.2 ps (12): f32 65.5 ps, f16 10.0 ps
    clock eco: clkport_ll_phase17338 now fed from clknet_0_core_pll_clk_regs
    clock eco: 4 delay stages ahead of the root registers' tree: u_clock_root.ll_phase$_DFF_P_ at 408.6 ps, f32 24.1 ps, f16 -1.2 ps
    eco: 4 cells added, 5 nets to route

Route attempts
--------------

1. Every untouched wire kept (top-O's session output; 70,716 nets kept, 3,709 without wires). Pin access 3.4
   minutes, detailed-route passes of 21.2 and 21.5 minutes with 32,302 and 1,887 markers (top-O's full route: 27
   and 29 minutes, 42,598 and 6,333), then a stop in the third pass:

   .. code-block:: text

       [ERROR DRT-1231] Pin slice\[11\].u_slice.stage_word\[48\]$_DFFE_PP_/SE does not have access point

   ``route_retry.sh`` added that pin's net and ran the stage again: 32,223 and 1,928 markers, then the same stop in
   the third pass at ``slice[3].u_slice.stage_word[16]/SE``. Each attempt took about 65 minutes. ``pin_access`` run
   alone on the same database gave both pins a preferred access point, so the stop does not come from pin access
   as run before the route. Both pins are scan enables of slice registers, and the route stage now routes every
   scan-enable net afresh (727 nets); they are constant in the functional modes.
2. With the scan-enable nets afresh and the second f32 TT session's output as input (69,987 nets kept), the fresh
   global route stopped after 50 congestion iterations (33 minutes of processor time) with three gcells one track
   over (GRT-0116), near the top edge at x = 145 to 169 um. The global route now allows that (``-allow_congestion``)
   and the detailed route's markers decide.
3. The same with ``-allow_congestion``: the global route ended within 30 minutes, pin access took 3.5 minutes,
   and the detailed route's first two passes took 24.4 and 23.7 minutes with 40,375 and 2,794 markers (the 727
   scan-enable nets routed afresh add to the first). Six minutes into the third pass it stopped again:

   .. code-block:: text

       [ERROR DRT-1231] Pin slice\[1\].u_slice.have_low\[0\]$_SDFFE_PP0P_/SI does not have access point

   This time the pin is a scan input. The run was stopped there, since another attempt would not have ended within
   the session.

Outcome
-------

All three attempts with kept wires that reached the detailed route stopped in its third pass, each at a scan pin
(SE, SE, SI) of a slice register, and in each the first two passes converged faster than top-O's full route (1,887
to 2,794 markers after the second pass, against 6,333). The cause is not known: the pins had access points when
``pin_access`` ran alone on the database. The route stage's default is again top-O's (the commit after 9a793a3):
every signal wire is destroyed and only the untouched
clock nets keep theirs, which routed clean in one attempt on top-O. The kept-wire mode stays as
``TOP_ROUTE_KEEP=all``, for an attempt that routes every scan-chain net afresh or finds the cause.

The port balance (commit 9a793a3) is in the committed typical-corner session and reached the figures above in
sessions only; it has not been routed or signed off. The ``ir`` retry of this session, on top-O's final database
with the adders below zero, stopped after 744 s with the same refusal as before.
