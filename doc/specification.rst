Receive deskew station specification
====================================

The deskew station takes the receive side of 32 PCIe lanes at 16 or 32 GT/s from four PHY octets, finds the
128b/130b block boundaries of each lane, removes the lane-to-lane skew of every port and delivers each port's
bytes in port order on a 1,024-bit bus to the link layer. Four stations serve the 128 lanes of the switch. The
station is built in ASAP7 at a 1.0 GHz core clock as two hardened levels: the partition ``lane_octet``, placed four
times, and the top ``deskew_station``. The ports and registers are given in the interface description, and this
document gives the function, the pipeline, the clocking and the physical plan behind them.

Overview
--------

.. code-block:: text

   PIPE octet k (8 lanes x 32 bit, pclk k)
     -> lane_octet u_octetk: capture, Gray FIFO, block aligner, gearbox, descrambler, marker tag
     -> lane_ words (32 bit, valid, marker, error, lock) to the top, on core_clk
   deskew_station:
     lane assembly -> deskew RAM n (lanes n and n+16) -> read schedule -> read register
     -> unstriping -> segment register -> ll_ bus (8 segments of 128 bit)
     marker events -> shared engine with context RAMs -> running read pointers

A lane is one PHY lane. A port is a group of 2, 4, 8 or 16 lanes that carries one link. Port p (0 to 15) always
starts at lane 2p, so its width must divide 2p, and a port never spans lanes 15 and 16. Lanes 0 to 15 are the
lower half and lanes 16 to 31 the upper half. Deskew RAM n (0 to 15) holds lane n and lane n+16.

Sizes
-----

========================= ============================================================
Parameter                 Value
========================= ============================================================
``ALIGN_OFFSETS``         8 bit offsets compared per cycle by each block aligner
Lanes per partition       8
Deskew RAM                16 x ``fakeregfile_64x64``, 32 words (16 blocks) per lane
Context RAM               2 x ``fakeregfile_32x46``, entries 0-15 active, 16-31 shadow
Output bus                8 segments of 128 bits, one 1,024-bit word per core cycle
========================= ============================================================

``ALIGN_OFFSETS`` is set once, in the design package, and is never overridden at an instance. The choice and the
cell counts behind it are recorded under Physical plan.

Lane format
-----------

Each PIPE lane delivers one 32-bit word per pclk cycle when its ``rx_valid`` bit is high. The lane's bit stream is
the sequence of valid words, bit 0 of each word first. The MAC (this block) finds the block boundaries.

A block is a 2-bit sync header followed by 128 payload bits. Bits are named in received order. A header of 0
then 1 starts a data block, 1 then 0 an ordered-set block, and 0 0 or 1 1 is a framing error. Payload byte k
(symbol k) is payload bits 8k to 8k+7, bit 8k being the least significant.

The ordered sets that the station recognizes by their first symbol are:

=========== =============== ==============================================================
Symbol 0    Ordered set     Handling
=========== =============== ==============================================================
``00h``     EIEOS           deskew marker EIEOS; block alignment; resets the descrambler
``AAh``     SKP             deskew marker SKP; variable length (below)
``E1h``     SDS             deskew marker SDS
other       TS1, TS2, EIOS  dropped without a marker
=========== =============== ==============================================================

The EIEOS payload is not scrambled. At 32 GT/s it is 32 zero bits and 32 one bits, repeated twice. At 16 GT/s it
is 16 zero bits and 16 one bits, repeated four times.

A SKP ordered set has 8, 12, 16, 20 or 24 symbols: groups of four ``AAh`` symbols, then a group that starts with
the SKP end symbol (``E1h``, or ``78h`` for the control SKP ordered set) followed by three symbols that the station
ignores. A SKP ordered set is therefore 2 + 32m bits long (m = 2 to 6). A SKP whose end symbol is not found in
its sixth group is a framing error.

Descrambling
~~~~~~~~~~~~

Data block payloads are scrambled with the PCIe 128b/130b polynomial
x\ :sup:`23` + x\ :sup:`21` + x\ :sup:`16` + x\ :sup:`8` + x\ :sup:`5` + x\ :sup:`2` + 1, in this Galois form
with a 23-bit state ``s``:

.. code-block:: text

   for each payload bit d, in received order:
       out = s[22]
       plain = d ^ out
       s = ((s << 1) & 0x7FFFFF) ^ (out ? 0x210125 : 0)

The state advances by 128 bits for every data block and for every ordered set other than SKP, which leaves it
unchanged. A block with a framing error advances it as a data block and ends the lane's lock, so the state is next
used after the EIEOS on which the lane locks again. After each EIEOS the state is loaded with the seed of the
lane's logical lane number modulo 8:

============ ======== ======== ======== ======== ======== ======== ======== ========
Lane mod 8   0        1        2        3        4        5        6        7
============ ======== ======== ======== ======== ======== ======== ======== ========
Seed         1DBFBCh  0607BBh  1EC760h  18C0DBh  010F12h  19CFC9h  0277CEh  1BB807h
============ ======== ======== ======== ======== ======== ======== ======== ========

The logical lane number of a lane in an active port is its offset in the port, counted from the port's highest
lane when the port is reversed. A lane in no active port uses its own lane number. The top computes it from the
port registers and passes it to the partition as the quasi-static ``cfg_lane_number``.

Partition ``lane_octet``
------------------------

Capture and FIFO
~~~~~~~~~~~~~~~~

The PIPE inputs are registered on pclk. Valid words of each lane are paired: the first word of a pair becomes bits
31:0 and the second bits 63:32 of a FIFO entry, and the entry is pushed when the second word arrives. Each lane
has a four-entry FIFO with Gray-coded 3-bit pointers. The write pointer is synchronized into core_clk by two flops
and the read pointer into pclk likewise.

The core side pops an entry whenever the gearbox holds at most 64 unread bits. A lone first word of a pair waits
for its partner. The gearbox takes one block of
130 bits in four cycles at most and the PHY delivers 128 bits in four pclk cycles, so pclk may run up to 1.5% faster
than core_clk before an entry is lost (130/128 = 1.0156). The station is specified for a pclk offset of at most
300 ppm either way, as PCIe allows with independent reference clocks. A pair that arrives when the FIFO is full is
dropped, and the next entry carries a gap flag. When the core side pops it, the lane drops its buffered bits and its
lock and searches again. Words before the gap are still delivered.

While a lane searches it consumes exactly 32 bits a cycle, so with pclk fast its FIFO fills. The search therefore
drops its buffered bits and restarts, as after a gap, once an entry has waited in the FIFO for four cycles in a row.
At 300 ppm fast the FIFO gains one entry about every 6,700 cycles, and each restart drops one to two entries. This
keeps the FIFO one entry short of its full mark, so that the jump to the block boundary when the lane locks (1 to
64 bits) cannot overflow it.

Block alignment
~~~~~~~~~~~~~~~

While a lane is not locked, the aligner compares a 66-bit window of the stream with the EIEOS head of the current
rate at ``ALIGN_OFFSETS`` bit positions per cycle:

* 32 GT/s (``cfg_rate_f16`` = 0): 1, 0, then 32 zeros, then 32 ones.
* 16 GT/s (``cfg_rate_f16`` = 1): 1, 0, then 16 zeros, 16 ones, 16 zeros, 16 ones.

The pattern cannot match elsewhere inside an EIEOS, because only the header gives a run of 33 (or 17) zeros. With
``ALIGN_OFFSETS`` = 32 every bit position of each 32-bit step is compared, so one EIEOS locks the lane. With fewer
offsets the compared group advances by one group in each cycle of the search, and an EIEOS locks the lane when its
header falls in the group compared in that cycle. At the chosen 8 offsets one EIEOS in four locks on average. The
worst case depends on the spacing of the EIEOS, since a block of 130 bits is close to four 32-bit steps: counted
over every start position and group phase, lock takes up to 17 EIEOS when they come back to back, 11 at one EIEOS
every 33 blocks (every 32 training sets) and 17 at one every 65 blocks. Those counts come from enumerating the group
schedule, not from the bench. Gaps in ``rx_valid`` during training shift the compared group against the stream, so
these counts hold for gap-free training only. They hold for EIEOS back to back or one every 33 or 65 blocks. At a
spacing of a whole multiple of 32 blocks a lane can fail to lock. When a 16-symbol SKP falls between two EIEOS, so
that they come 34 blocks apart, lock takes up to 7 EIEOS, counted the same way. The first 31 bit positions after a
loss of lock are not compared, so an EIEOS that starts there is missed.

On a match the lane is locked, and the matched header starts the first block. A locked lane loses lock at the
header after a block with a framing error, when a SKP has no end symbol, when its FIFO overflows, or when its
electrical-idle input has been seen (below). Lock is then searched again. The block with the framing error is sent
with ``lane_error``, and the words of the block whose header ends the lock are not sent. A framing error can hide an
ordered set, which the lane would then have written as data, and it can leave the descrambler ahead of the
transmitter's. The lane is therefore only trusted again after it has locked on an EIEOS, which reseeds it, and its
port has acquired anew. In a PCIe link the framing error also sends the link to recovery, whose training carries
that EIEOS.

Gearbox, descrambler and marker tag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gearbox cuts the locked stream into blocks and passes payload words of 32 bits, at most one per core cycle.

* A data block gives four words, payload bits 32j to 32j+31 in word j, descrambled. Each leaves with
  ``lane_valid`` set.
* A block with a framing error is handled as a data block whose four words carry ``lane_error``. It is the last
  block before the lane loses lock.
* An ordered set gives no word. EIEOS, SKP and SDS give one marker cycle: ``lane_valid`` low and ``lane_marker``
  set to the marker's code (SKP 1, EIEOS 2, SDS 3). A marker is reported only when the block before it was not
  itself a marker. A SKP followed by an SDS therefore reports the SKP, a pair of EIEOS reports the first, and the
  EIEOS that locks a lane is not reported. Training sets are not markers, so the EIEOS that follows a TS1 is
  reported.
* The marker cycle is sent at the ordered set's first word, so a SKP that later shows no end symbol has already
  been reported when its lane loses lock. A SKP group is ended only by ``E1h`` or ``78h``, and any other symbol
  continues the SKP.

``lane_data`` holds its last word while ``lane_valid`` is low.

``lane_lock`` is high while the lane is locked. A lane that is not locked sends no word and no marker.

Electrical idle and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pipe_rx_elecidle`` is taken as asynchronous. It passes a two-flop synchronizer on the ungated part of the pclk
tree, and a second one into core_clk on the ungated part of the core tree. No word is captured while the lane's
synchronized idle flag is high. A lane whose idle flag is set delivers what its FIFO and gearbox still hold, and
loses lock at the first word that cannot be completed. Words of a partial block that were already sent stay sent. When every lane of the octet is idle, every FIFO is
empty and the output register has ``lane_valid`` and ``lane_lock`` low, the partition closes the clock gates of its
core_clk and pclk branches and raises ``lane_idle``. The gates open again as soon as one lane leaves idle. Words
that arrive in the first four pclk cycles after ``pipe_rx_elecidle`` falls can be lost, which the EIEOS that starts
every exit from electrical idle allows.

The synchronized reset of each branch is ORed into its gate enable, so a reset reaches its flops while the octet
is idle. The ``cfg_`` inputs are registered on the gated core clock, so a change made during idle takes effect when
the octet wakes. The test enables of both gates are tied to ``scan_mode``, so the gates stay open through scan shift
and capture.

Resets of the partition
~~~~~~~~~~~~~~~~~~~~~~~

``pipe_rst_n`` is asynchronous. It is released through a synchronizer on the ungated pclk, and synchronous resets
follow it. ``core_rst_n`` comes from the top's core reset synchronizer. A reset of either side also resets the other
side of the lane FIFOs: each side's reset is synchronized into the other domain, and the FIFO, aligner and gearbox of
every lane stay in reset while either side is. A reset therefore clears lock on all eight lanes.

Top ``deskew_station``
----------------------

Lane assembly and deskew RAM write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's words are registered at its RAM and paired into a 64-bit half-block word (first word in bits 31:0). The
word waits in a one-word write stage for the lane's write slot. RAM n takes lane n in odd core cycles and lane n+16
in even cycles. Lane L is written at address 32h + ``wp[L][4:0]``, where h is 0 for lanes 0-15 and 1 for lanes
16-31, and ``wp[L]`` is the lane's 6-bit write pointer. A lane produces at most one word every two cycles, so the
stage never overflows. A word written in cycle t can be read from cycle t+1.

The framing-error flag array holds one bit per lane per block: bit ``wp[L][4:1]`` of lane L is set when either word of
the block carries ``lane_error``.

When ``lane_lock`` is low, the lane's assembly stage is cleared and its write pointer is rounded up to the next block
(even) address, so every block starts at an even address.

A marker from the lane becomes a marker event when it reaches the write stage, after every earlier word of the lane
has been written. The event holds the marker code and the captured pointer: the low five bits of ``wp[L]``, which is
the address of the lane's first data word after the marker.

Read schedule
~~~~~~~~~~~~~

Core cycles alternate between even and odd from the end of reset, counted on the top's datapath clock, which stops
while every octet is idle. Even cycles serve ports 0 to 7 (lanes 0-15), odd cycles ports 8 to 15 (lanes 16-31). In
a cycle of its half, a locked port reads when every one of its lanes holds an unread word (``wp[L]`` differs from the
running read pointer ``rp[L]``). It then reads one word from each lane, at address 32h + ``rp[L][4:0]``, and every
``rp[L]`` of the port advances by one. The reads of one cycle fill at most
the 8 segments, since every port of the half owns its own RAMs. A read and a write of one RAM never meet on one
address, because the write slot of each half is the other half's read cycle.

A locked port whose lane holds more than 32 unread words (``wp[L] - rp[L]`` over 32, modulo 64) has been overrun.
The port restarts acquisition. The word in that lane's write stage is about to overwrite the oldest unread word, so
the port makes no read in the cycle in which the overrun is seen. Nor does a port read in the cycle in which a
PORT_CFG write changes its settings, since the read would already use the new ones.

Read, unstriping and segment registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RAM's registered output goes through one 2:1 mux into the read register, which holds its word when the RAM is
not read. Two register stages follow that place the bytes, then the segment register drives the ``ll_`` bus.

Segment s (bits 128s+127 to 128s) carries lanes 2s and 2s+1 of the half. A port p of width W in a half owns the
W/2 segments from s0 = p mod 8. Its 8W-byte word is in port byte order: port byte k sits in segment s0 + k div 16 at
byte k mod 16, and comes from byte b = k div W of logical lane l = k mod W. Byte b of a lane is bits 8b+7 to 8b of its
64-bit RAM word. Logical lane l is physical lane 2p + l, or 2p + W - 1 - l in a reversed port. A reversed port only
permutes bytes inside each segment.

For each segment of a port read in a cycle, ``ll_seg_valid[s]`` is 1, ``ll_seg_port[4s+3:4s]`` is p, and
``ll_byte_en[16s+j]`` is 1 unless byte j came from a lane whose block had a framing error. A segment whose
``ll_seg_valid`` bit is 0 holds its previous data, port and byte enables, except that a core reset clears its port
and byte enables to 0; its data is undefined until its first word.

Deskew
~~~~~~

A port is acquired from one marker that every lane of the port reports. Each lane's captured pointer is then the
address of the first data word after that marker, and loading the running read pointers from them aligns the lanes.
The earliest lane waits in its RAM until the latest lane's marker has arrived. The first word that a port delivers
after acquisition is therefore the first data word after the acquiring marker, on every lane.

The engine, its context RAMs and its rules are described under Shared engine.

Latency
~~~~~~~

=============================================================== ========== ==============
Section                                                         Budget     Design
=============================================================== ========== ==============
Capture, FIFO and synchronizer                                  6          see runs
Aligner, gearbox, descrambler, marker tag, output register      4
Assembly, write slot, RAM write                                 3
Half-cycle wait, RAM read, read register                        3
Unstriping and segment register                                 3
Total, last bit of a half-block word                            19
Required, PIPE pins to ``ll_`` for a port's last lane           24
=============================================================== ========== ==============

Latency is counted in core cycles at f32, from the pclk edge that captures the last word of a half-block word on the
port's last lane to the core clock edge after which its bytes are on ``ll_``, with no contention. The bench measures
it as ``latency_cycles``.

Throughput
~~~~~~~~~~

With every lane at 32 GT/s the station delivers one 1,024-bit word per core cycle less the sync-header and SKP
slots: 128 of every 130 bits are payload, and a SKP ordered set takes its length from the data. The bench figure
``throughput_pct`` is the payload delivered over the payload sent in its window, in percent.

Shared engine
-------------

The engine acquires and checks the deskew of every port. It is shared by the 16 ports and works on their contexts,
which are kept in the two context RAMs, with the fast-changing state in flops.

Context
~~~~~~~

Entry p (0 to 15) of each context RAM is port p's active context and entry p+16 its shadow. A port's context holds
the captured pointer of each of its lanes (5 bits, the port's lanes 0-7 in RAM 0 and 8-15 in RAM 1) and 12 bits of
marker state:

========= =========== ============================================================================
RAM       Bits        Field
========= =========== ============================================================================
0         39:0        captured pointer of the port's lane i in bits 5i+4:5i (lanes 0-7)
0         41:40       state: 0 idle, 1 acquiring, 2 locked
0         43:42       marker type of the current round: 1 SKP, 2 EIEOS, 3 SDS, and 0 when no round is open;
                      after a timer expiry it can keep the expired round's type
0         45:44       error count, bits 1:0
1         39:0        captured pointer of the port's lane 8+i in bits 5i+4:5i (lanes 8-15)
1         45:40       error count, bits 7:2
========= =========== ============================================================================

The error count saturates at 255. It counts every restart that an error causes on a port that is not idle: a
mismatch on a locked port, a second report from one lane, a marker of another type than the round's, a framing
error while the port is not locked, an overrun, a lane losing block lock, a buffer overflow, and a timer expiry on a
locked port. A timer expiry on a port that is still acquiring is not counted. A block with a framing error, a lane's
loss of lock and each other cause raise one restart request, and requests that meet before the port's next slot count
as one restart.

Flops hold, for each lane, one pending marker event (code and captured pointer) and the reported flag, and for
each port the locked flag, the running read pointers and the acquisition timer. One flag per lane is needed because
a count of reports cannot tell a lane's second report from another lane's first.

Engine pipeline
~~~~~~~~~~~~~~~

Each cycle the engine selects at most one port that has work: pending events on its lanes, a restart or a retrain.
Selection is round robin, starting after the last port selected. A port is not selected in the two cycles after its
selection, while it is still in the pipeline, so the next slot of a port always reads what the previous one wrote.
There is no bypass.

============ =========================================================================================
Stage        Work
============ =========================================================================================
select (S0)  read both RAMs at entry p (entry p+16 for a retrain), take the port's pending events
order (S1)   register the RAM data in the port's lane order, with the events' pointers merged in
merge (S2)   apply the events and requests, load or check the running read pointers, and write both RAMs
             at entry p with a mask that keeps the fields of lanes outside the port
============ =========================================================================================

In a slot of an active port:

* Acquiring. The first event of a round sets the round's marker type. Each event stores its captured pointer and
  sets the lane's reported flag. An event on a lane whose flag is already set, or of another type than the round's,
  restarts the acquisition and is dropped with the other events of that slot. When every lane of the port has
  reported, the running read pointers are loaded from the captured pointers, and the port is locked one cycle
  later, so that the read schedule sees the new pointers first. A lane's 6-bit read pointer is the value whose low
  five bits equal the captured pointer and that lies at most 32 words behind the lane's write pointer.
* Locked. Events store their captured pointers and set the flags likewise, and a second report or a marker of
  another type restarts acquisition as above. When every lane has reported the same
  marker, the engine checks that cp[L] - cp[0] equals rp[L] - rp[0] modulo 32 for every lane L of the port (L = 0
  being the port's first lane). A mismatch restarts acquisition. A match clears the flags.
* Retrain. Entry p+16 is copied into entry p. The port then restarts acquisition with the copied pointers and
  error count, a new round, and its flags and pending events cleared.

A restart clears the locked flag at the end of the cycle in which the engine sees its cause, so the port reads no
further word after that cycle. An overrun and a change of settings stop the reads in that cycle as well (Read
schedule). It clears the
reported flags and drops the events taken in its slot. Events that arrive later stay pending. The state becomes
acquiring and the error count is updated in the port's next slot. A port that is not active is idle, and a restart
leaves it idle without counting an error.

A change of a port's settings is served by a settings slot, which writes the idle or acquiring state and keeps the
error count. A slot of the port that is at S0 when the settings change serves the change itself at S2, unless it is a
retrain. A slot at S2 in that cycle is dropped, and so is a slot at S1 other than a retrain, since either took its
lanes and events under the old settings. The settings slot thus takes the events of every lane that the port covers
under the new settings at S0, drops them, and clears the reported flags of those lanes. A lane that the port no longer
covers keeps its pending event and reported flag, and so does every lane of a port that is disabled. A lane in no
active port stores no new event. When the port is enabled again, or another port is made active over the lane, that
port's settings slot clears them before any slot can count them.

A settings change cancels a retrain of the port that has not been selected. A retrain slot at S0 or S1 completes
and the settings slot follows it, but a retrain slot at S2 is dropped, and that retrain is lost.

A lane holds one pending event. A marker that reaches a lane whose event is still pending is an overrun and
restarts the port. An active port restarts when one of its lanes loses block lock, a locked port when a lane holds
more than 32 unread words, and a port that is not locked on a framing error on one of its lanes.

Acquisition timer
~~~~~~~~~~~~~~~~~

Each port has a timer in flops, which counts core cycles up to 40. It counts in every cycle in which the port has a
pending event or a reported flag or a slot in the pipeline, since the events that a slot has taken are neither
pending nor reported until its write-back. In any other cycle it is cleared. A port whose count has reached 40 is
not selected, and once the port has left the pipeline its reported flags and pending events are cleared at once, so
that no later report can complete a set with a pointer from another marker. A locked port then restarts
acquisition, since one of its lanes has lost a marker. The count is cleared with the expiry.

The count is not cleared while a slot of the port is in the pipeline, so a round whose first event arrives during a
slot does not start from zero. After a slot with no round open, such as a restart, settings or retrain slot, the
round starts up to 2 cycles into its count. A round that opens during a slot that ends an open round keeps that
round's count instead. It can then expire before its last lane reports, and the port acquires on a later run.

The limit follows from the buffer. A lane at 32 GT/s writes one word every two cycles, so its 32 words last 64
cycles. From the earliest lane's marker, the last report must be loaded before the earliest lane's marker word is
overwritten. The engine's worst delay from an event to its slot is 16 cycles of round robin, 3 of pipeline and up to
4 in which an APB context access holds the engine, 23 cycles in all. The timer and that delay must fit in the 64
cycles (40 + 23 = 63). The timer must also exceed the skew plus the delay plus the 2 cycles by which a round can
start into its count, so a port tolerates about 15 core cycles of lane-to-lane skew (40 - 23 - 2). That is above
the skew that PCIe allows between the lanes of a link. Runs of one marker type must also lie further apart than the
timer and the delay, which the EIEOS of training (one every 33 blocks) and the SKP of a data stream do.

Context RAM ports
~~~~~~~~~~~~~~~~~

The engine's slot reads use the read port and its write-backs the write port. An APB context access waits for a
cycle in which the engine uses neither the read port (for a read) nor the write port (for a write). When an APB
access has waited four cycles, the engine selects no port until the access is granted. An APB read never takes the
cycle in which its own entry is written back, and it returns the entry as of the last completed write-back, so a
read of an active entry whose slot is in the pipeline returns the value from before that slot. The four words of an
entry are read in separate APB transfers and can come from different updates.

The engine never writes a shadow entry and APB never writes an active one, so the two writers never meet on one
entry. A RETRAIN write is posted: its transfer ends before the retrain runs. A shadow write waits while a retrain of
its port is pending, and those cycles do not count towards the four, so a retrain always copies the shadow as it was
before any later write. Two RETRAIN writes to one port with no shadow write between them can merge into one retrain,
which leaves the entry as one retrain would.

After every core reset the init sequencer owns both ports. It writes the idle context (all zero) into entries 0 to
31 of both RAMs, one entry per cycle, and raises STATUS.INIT_DONE. Until then no port is selected and APB
transfers wait, so no entry is read before it is written.

Clocks and modes
----------------

============== ============================== ========== ========== ============
Clock          Source                         f32        f16        scan_shift
============== ============================== ========== ========== ============
``core_pll``   port ``core_pll_clk``          1.0 ns     1.0 ns     absent
``core_div2``  divide-by-2 register           2.0 ns     2.0 ns     absent
``pclk0-3``    ports ``pipe0_pclk``-``3``     1.0 ns     2.0 ns     absent
``apb_clk``    port ``apb_clk``               10 ns      10 ns      absent
``scan_clk``   port ``scan_clk``              absent     absent     10 ns
============== ============================== ========== ========== ============

core_clk is a net. At the top's root, ``core_pll_clk`` and the divider output enter a glitch-free mux, whose select
``ctl_rate_f16`` is synchronized in each source domain. A scan mux follows (``scan_mode`` selects ``scan_clk``), then
the root clock gates. In f32 core_clk is ``core_pll``, in f16 it is ``core_div2``, so that the trees toggle at half
rate. Each partition's pclk root holds its own scan mux and idle clock gate, and so does its core_clk branch.

The divider and the glitch-free mux's select registers run on ``core_pll_clk`` ahead of the scan mux. They are left
out of the scan chains, and ``scan_mode`` forces the mux's select. The core reset is released only once the root has
settled: a four-stage settling register on ``core_pll_clk`` rises four cycles after reset and stays high, and it
reaches core_clk through a two-flop synchronizer. In f16 that is a crossing from ``core_pll`` into ``core_div2``, and
the constraints bound it by one core period of data delay with no hold check, as every other crossing.

In f16 the link layer must capture ``ll_`` on the rising edges of ``core_div2``. The station gives the phase at the
boundary: ``ll_phase`` is a registered copy of the divider, launched by ``core_pll``, and is high in the ``core_pll``
cycle that ends with a rising edge of ``core_div2``. ``ll_phase`` is low from the second ``core_pll`` cycle after
``core_rst_n`` falls and alternates from the fourth ``core_pll`` cycle after it rises. A link layer that runs from the
same PLL samples it to align its own divider. In f32 the bus is launched by ``core_pll`` and ``ll_phase`` can be
ignored.

``ctl_rate_f16`` may change only while every port is down and every lane is in electrical idle. The switch to the new
clock takes effect within eight ``core_pll`` cycles, without a short pulse.

Uncertainty is 3% of the period for setup and 8 ps for hold. 5% OCV derates apply early and late to cells and nets,
and 10% to the SRAMs, whose only timing view is typical. Every figure that rests on the SRAMs' view is an estimate.

Resets
------

=============== ============ ====================================================== ===============================
Reset           Domain       Effect                                                 Minimum length
=============== ============ ====================================================== ===============================
``pipek_rst_n`` pclk k       octet k's capture, FIFO and, through the crossing,     16 cycles of the slower of
                             its core side: all eight lanes lose lock               pclk k and core_clk
``core_rst_n``  core_clk     the whole core domain, every partition's core side     16 cycles of core_clk, and 4
                             and FIFO read side, then context initialization        cycles of apb_clk
``apb_presetn`` apb_clk      the APB interface and, through the crossing, the core  4 cycles of apb_clk
                             side of the APB crossing
=============== ============ ====================================================== ===============================

Each reset is asserted asynchronously at its port and released through a two-flop synchronizer in its own
domain. ASAP7 has no scan flop with an asynchronous reset, so the logic behind each synchronizer uses synchronous
resets. The minimum lengths count from the opening of an idle clock gate, and cover the synchronizer, the crossing
handshakes and the pipeline that each reset must clear.

A reset of one domain alone resets both sides of every crossing that it touches: each side's reset is synchronized
into the other domain and holds that side's half of the crossing in reset. No port accepts a transfer while the logic
behind it is in reset: the PIPE lanes are not captured, the ``ll_`` segments stay invalid, and APB transfers wait.

After every core reset a sequencer writes the idle context into all 32 entries of both context RAMs. The engine and
the APB registers wait until it finishes, 32 core cycles after the reset synchronizer releases.

Physical plan
-------------

Sizes from the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels were synthesized at full size by ORFS at the WC corner with LVT and SLVT cells, an empty adder map and
DFFHQx4 kept out.

==================================== ============== ============== ===========
Level                                ALIGN_OFFSETS  Cells          Area (um2)
==================================== ============== ============== ===========
``lane_octet``                       32             34,905         4,364
``lane_octet``                       8              34,716         4,354
``deskew_station`` (own cells)       8              54,499         6,937
==================================== ============== ============== ===========

The aligner's offsets move the partition's count far less than planned, because synthesis shares the compare
logic of neighbouring offsets. 8 offsets come nearest the planned 27,000 cells, so ``ALIGN_OFFSETS`` is 8, at the
lock-time cost given under Block alignment. Neither value reaches the plan, since the partition holds 5,259 flops
(35% of its area) where the plan assumed fewer. The top's own logic is 49,770 cells without buffers and ties,
against the planned 19,000: the unstriping network alone is about 60% of the top's logic, and the top holds 9,722
flops against the 7,300 planned.

Partition outline
~~~~~~~~~~~~~~~~~

At 58% the partition needs 4,354 / 0.58 = 7,507 um2 of core. Four partitions in a row, with plain channels of
10.8 um and a margin of 2.16 um around each, give a die of 4w + 47.5 um by h + 12.7 um plus the top region. With a
top region of about 50 um, a die of 5:2 needs (4w + 47.5) / (h + 62.6) = 2.5 with w h = 7,507, so w = 83.5 um and
h = 89.9 um. The floorplan script takes an aspect of 1.08 and rounds the core to sites and rows.

Top outline
~~~~~~~~~~~

The top region is the taller of two heights: the top's cells at 52% plus its macros with their keep-outs, spread
over the die's width (52.2 um), and the macro stack. The stack is the RAM row with its keep-outs and a band above it
that holds the datapath between the RAMs and the ``ll_`` pins: the slices, the unstriping network, the engine and
the read schedule with their fan-in (7,501 um2), less what the pair channels hold (3,664 um2), at 45% density over
the row's 276.3 um, which gives a band of 47.1 um. The band also carries the lane words and the transpose across the
row on M2, M4 and M6. At the placement density of 62% global routing found it up to 220 tracks short over the RAM
pairs, and at 50% still about 12 tracks short beside the centre gap, which is why it is sized at 45%. The stack
(77.2 um) sets the height. Rounded up to the core's 2.16 um grid, the top region is 78.6 um tall, its cells
(7,582 um2) fill 30.9% of its rows rather than 52%, and the die is 384.5 x 178.2 um (2.2:1). The datapath
figures include the framing-error flags that each lane half of a slice keeps, which raised the top's flops from
9,722 to 10,430 after the first synthesis.
The 16 deskew RAMs stand in a row of 276.3 um, in face-to-face pairs (MY and R0) around 14 um pin channels,
centred over octets 1 and 2. The pair channels hold the write stages, read registers and input hold cells. The row's
centre gap between RAMs 7 and 8 holds the two context RAMs, level with the deskew RAMs and facing each other across
a 14 um channel with the engine and the clock root. At the north edge they blocked M2 to M4 just where the lane
words and the transpose cross the centre.

Pins
~~~~

The partition's PIPE pins are on its south edge in lane order with ``pipe_pclk`` at the centre, its ``lane_`` pins
on the north edge in lane order with ``core_clk`` at the centre, and its ``cfg_`` and scan pins on the north edge near
the west corner, all on M5. The top's PIPE pins lie on the die's south edge over their partitions, the ``ll_`` bus
on the north edge in bit order, and APB, clock, control and the top's own scan pins on the west edge. Each
partition's scan chains enter beside it, since the partition's scan pins stand at its north-west corner and each
chain is timed on the partition's clock outside shift: octet 0's on the west edge and the others' on the south edge
of the channel west of their partition.

Power grid
~~~~~~~~~~

M1 and M2 carry the rails. The partition has straps on M3 to M5 and its power pins on M5. The top has straps on M5
and M6 that reach the partitions' M5 pins and the RAMs' M4 supply stripes, M7 straps at 10.8 um for each rail, and a
mesh on M8 and M9 at 10.8 um for each rail, fed from a bump array modelled as points. The bumps stand on a 50 um grid,
VDD and VSS alternating. A bump's 16 um pad feeds each of its rail's M9 straps under it at points 4 um apart, and a
bump with no strap of its rail under the pad feeds the nearest one. The static drop is shared as 0.5% in a partition
and 2.0% at the top, since the two add.

The partitions' pins stand on every M5 track of their north edge, so the top's M5 straps start 1.2 um above that
edge, where the first top row begins.
For the drop analysis each deskew RAM is taken at 3 mW and each context RAM at 1.5 mW.
