Interface
=========

This is what the station shows at its ports and registers. Behaviour inside follows the specification. Where two
requests can meet on one address or resource, the outcome is given, or the order is stated to be free.

Top ports
---------

================================ ===== ======== ============ ===================================================
Port                             Dir   Width    Clock        Description
================================ ===== ======== ============ ===================================================
``pipek_pclk`` (k = 0-3)         in    1        own          PHY octet k's receive clock
``pipek_rst_n``                  in    1        async        octet k's reset, active low
``pipek_rx_data``                in    256      pclk k       lane 8k+i in bits 32i+31:32i, bit 0 received first
``pipek_rx_valid``               in    8        pclk k       bit i: lane 8k+i's word is valid
``pipek_rx_elecidle``            in    8        pclk k       bit i: lane 8k+i is in electrical idle
``ll_data``                      out   1024     core         segment s in bits 128s+127:128s
``ll_seg_valid``                 out   8        core         segment s carries port bytes this cycle
``ll_seg_port``                  out   32       core         segment s's port number in bits 4s+3:4s
``ll_byte_en``                   out   128      core         byte j of segment s in bit 16s+j, low for a byte
                                                             from an errored block
``ll_phase``                     out   1        core_pll     divider phase (Clocks and modes)
``apb_clk``                      in    1        own          register clock, 100 MHz
``apb_presetn``                  in    1        async        APB reset, active low
``apb_psel`` ... ``apb_pwdata``  in    -        apb_clk      AMBA APB (APB3) request, 12-bit byte address
``apb_prdata``                   out   32       apb_clk      read data
``apb_pready``                   out   1        apb_clk      transfer done
``apb_pslverr``                  out   1        apb_clk      transfer error
``core_pll_clk``                 in    1        own          1.0 GHz from the switch PLL
``core_rst_n``                   in    1        async        core reset, active low
``ctl_rate_f16``                 in    1        async        1: core_clk is the divided clock (16 GT/s)
``scan_clk``                     in    1        own          scan shift clock, 100 MHz
``scan_mode``                    in    1        static       1: every clock root takes scan_clk
``scan_en``                      in    1        scan_clk     1: shift
``scan_in``                      in    N        scan_clk     chain inputs, N = SCAN_CHAINS
``scan_out``                     out   N        scan_clk     chain outputs
================================ ===== ======== ============ ===================================================

The ``ll_`` bus has no backpressure. A segment whose valid bit is low holds its previous data, port and byte
enables, except that a core reset clears its port and byte enables to 0; its data is undefined until its first word.
In f16 ``ll_`` is launched by ``core_div2``.

Partition ports
---------------

==================== ===== ====== ========= ================================================================
Port                 Dir   Width  Clock     Description
==================== ===== ====== ========= ================================================================
``pipe_pclk``        in    1      own       the octet's pclk
``pipe_rst_n``       in    1      async     the octet's reset
``pipe_rx_data``     in    256    pclk      as ``pipek_rx_data``
``pipe_rx_valid``    in    8      pclk      as ``pipek_rx_valid``
``pipe_rx_elecidle`` in    8      pclk      as ``pipek_rx_elecidle``
``core_clk``         in    1      own       core_clk from the top's root
``core_rst_n``       in    1      core      synchronized core reset from the top
``cfg_rate_f16``     in    1      static    1: match the 16 GT/s EIEOS
``cfg_lane_number``  in    24     static    lane i's logical lane number modulo 8 in bits 3i+2:3i
``lane_data``        out   256    core      lane i's payload word in bits 32i+31:32i
``lane_valid``       out   8      core      lane i's word is valid
``lane_marker``      out   16     core      lane i's marker code in bits 2i+1:2i, with lane_valid low
``lane_error``       out   8      core      lane i's word is from a block with a framing error
``lane_lock``        out   8      core      lane i has block lock
``lane_idle``        out   1      core      the octet's clocks are gated for electrical idle
``scan_*``           -     -      scan_clk  as at the top, OCTET_SCAN_CHAINS chains
==================== ===== ====== ========= ================================================================

Every ``lane_`` output comes from a flop. ``cfg_rate_f16`` changes only while the lanes are down; a change of
``cfg_lane_number`` takes effect at the lane's next EIEOS.

Registers
---------

APB transfers are 32 bits wide at word-aligned byte addresses. PREADY is low for 4 ``apb_clk`` cycles of the access
phase for a register and 4 or 5 for CONTEXT at f32, and for 4 or 5 for a register and 5 or 6 for CONTEXT at f16. The
crossing starts in the access phase. It stays low longer while the core domain is in reset or initializing its
context, and by up to three cycles for a transfer that opens in the first two ``apb_clk`` cycles after
``apb_presetn`` rises. An unmapped address, or one whose bits 1:0 are not zero, reads 0 and sets PSLVERR, and a write
there has no effect. A write to a read-only register (ID, STATUS, LANE_LOCK, PORT_LOCK) has no effect and sets
PSLVERR. Bits that a register does not define are ignored on a write and read 0.

=================== ============= ====== ================================================================
Address             Name          Access Fields
=================== ============= ====== ================================================================
``000h``            ID            RO     ``4453_4B01h``
``004h``            STATUS        RO     bit 0 INIT_DONE, bit 1 RATE_F16, bits 7:4 OCTET_IDLE
``008h``            LANE_LOCK     RO     bit L: lane L has block lock
``00Ch``            PORT_LOCK     RO     bits 15:0 port p deskewed, bits 31:16 port p active
``010h``            RETRAIN       WO     write 1 to bit p to retrain port p, reads 0
``040h`` + 4p       PORT_CFG[p]   RW     bit 0 ENABLE, bits 2:1 WIDTH (x2, x4, x8, x16), bit 3 REVERSED
``400h``-``5FCh``   CONTEXT       RW     entry e, RAM r, word w at 400h + 16e + 8r + 4w
=================== ============= ====== ================================================================

PORT_CFG resets to 0 on ``core_rst_n``; ``apb_presetn`` leaves it. A RETRAIN bit of a port that is not active has no
effect. Port p is active when it is enabled, its width divides 2p (x2 any p, x4 p even, x8 p a multiple of 4, x16 p 0
or 8), and no lower-numbered active port holds one of its lanes. A write to a PORT_CFG register restarts acquisition
of every port whose active bit, width or reversal changes.

CONTEXT word 0 is bits 31:0 of the entry and word 1 bits 45:32 (in its bits 13:0). Entries 0-15 are the ports'
active contexts and read only: a write there sets PSLVERR and has no effect. Entries 16-31 are the shadows, written
by APB only. Context fields are given under Shared engine in the specification.

Conflicts
~~~~~~~~~

=============================================== ==================================================================
Requests that meet                              Outcome
=============================================== ==================================================================
Deskew RAM read and write of one address        never happens: writes of a half fall in the other half's read cycles
Context RAM write port: engine write-back,       see Shared engine in the specification
APB write and init sequencer
A retrain while the port acquires               see Shared engine in the specification
APB access during the context initialization    waits (PREADY low) until it finishes
APB transfer open when core_rst_n asserts       has no effect, and ends with PSLVERR once the core domain is ready;
                                                a transfer that opens during the reset or the initialization waits
                                                and completes normally
APB transfer cut off by apb_presetn             takes effect only if it had already reached the core domain
core_rst_n asserted within two ``apb_clk``       the transfer may complete normally, since the reset takes two
cycles before PREADY                            cycles to cross
A shadow write that follows a RETRAIN of the    the write waits until the retrain has copied the shadow, so the
same port before the retrain has run            copy holds the shadow from before the write
Two APB writes to RETRAIN of one port before    they may merge into one retrain, with the same result
the first retrain has run
A PORT_CFG write that changes the settings of   the retrain is cancelled, runs before the settings change or is lost,
a port while a RETRAIN of that port is          depending on how far the engine has taken it, so RETRAIN must be
pending                                         written again after the PORT_CFG write completes if it is still needed
=============================================== ==================================================================
