=======================================
Busia-ANC interface
=======================================

1 Pads and ports
================

The chip has 77 pads. Signal pads use sg13g2_IOPadIn for inputs and
sg13g2_IOPadOut16mA for outputs. Supply pads are spread along their edge, and
each clock pad sits nearest the logic it feeds. The pads of each edge are
listed below in their order along the edge (west and east from north to south,
north and south from west to east).

====== ========================================================================= =====
Edge   Pads in order                                                             Count
====== ========================================================================= =====
West   smp_clk, IOVDD, smp_in_frame, smp_in_valid, smp_in_data[0..7], IOVSS,      23
       IOVDD, smp_in_data[8..15], IOVSS
North  IOVDD, smp_out_valid, smp_out_data[0..4], IOVSS, smp_out_data[5..9],       23
       IOVDD, IOVSS, smp_out_data[10..15], IOVDD, IOVSS
East   VDD, VSS, ring_clk, ring_rst_n, ring_sel_n, VDD, clk, VSS, rst_n,          15
       smp_rst_n, VDD, ring_din, ring_dout, ring_irq, VSS
South  VDD, VSS, test_mode, scan_en, scan_in[0..3], VDD, VSS, scan_out[0..3],     16
       VDD, VSS
====== ========================================================================= =====

The ports of ``busia_anc`` are listed below. All are 3.3 V pads with 1.2 V core
levels behind them.

=================== ===== ====== =========== ==============================================
Port                Dir   Width  Clock       Function
=================== ===== ====== =========== ==============================================
clk                 in    1                  core clock, 115 MHz
rst_n               in    1      async       core reset, active low
smp_clk             in    1                  sample clock, 24.576 MHz
smp_rst_n           in    1      async       sample-port reset, active low
smp_in_frame        in    1      smp_clk     first word of a frame
smp_in_valid        in    1      smp_clk     input word valid
smp_in_data         in    16     smp_clk     input word
smp_out_valid       out   1      smp_clk     output word valid
smp_out_data        out   16     smp_clk     output word
ring_clk            in    1                  register ring clock, 10 MHz
ring_rst_n          in    1      async       register ring reset, active low
ring_sel_n          in    1      ring_clk    ring frame select, active low
ring_din            in    1      ring_clk    ring serial input
ring_dout           out   1      ring_clk    ring serial output
ring_irq            out   1      ring_clk    interrupt, active high
test_mode           in    1      static      scan test mode
scan_en             in    1      clk         scan shift enable
scan_in             in    4      clk         scan chain inputs
scan_out            out   4      clk         scan chain outputs
=================== ===== ====== =========== ==============================================

All inputs are sampled and all outputs launched on the rising edge of their
clock. The board budgets at the pins are 26.4 ns input and output delay and
2 ns input hold on the sample bus, 40 ns on the ring, and a 10 pF load on every
output.

2 Sample input
==============

The DSP sends eight words each frame: x[0], x[1], x[2], x[3], e[0], e[1],
e[2] and e[3]. A word is taken on each rising edge of smp_clk at which
smp_in_valid is high. The first word of a frame has smp_in_frame high, and that
edge is the frame mark. smp_in_frame is ignored while smp_in_valid is low.
Words need not arrive on consecutive edges.

The receiver numbers each frame mark with a 4-bit frame tag, which counts up
from 0 after a sample reset. Each word is written to the 16-word input FIFO
with its tag. The write pointer is published to the core only after the eighth
word of a frame, so the core only ever sees whole frames. The outcomes of
irregular marks are given in the table below.

======================================== ====================================================
Case                                     Outcome
======================================== ====================================================
Mark before the eighth word (early mark) The partial frame is discarded and FRAME_ERR is set.
                                         The new mark starts a frame.
More than eight words before a mark      Words after the eighth are ignored, and FRAME_ERR is
(late mark)                              set once.
Words without any mark since reset       Ignored.
FIFO without room for eight words        The whole frame is discarded and OVERRUN is set.
                                         It sets no FRAME_ERR.
Core not ready                           Every word is discarded; no flag is set. A frame
                                         whose mark was discarded is dropped whole, without
                                         a flag.
======================================== ====================================================

The core takes a frame when it is ready and the sequencer is idle, reads its
eight words and starts the step.

3 Sample output
===============

Each frame mark opens one output slot. With the mark on edge 0, smp_out_valid
is driven high after edge 32 and low after edge 36, and smp_out_data carries
a[0], a[1], a[2] and a[3] after edges 32, 33, 34 and 35, so the DSP samples
them on edges 33 to 36. Outside a slot smp_out_valid is low and smp_out_data is
zero. A mark during a slot ends that slot after the word launched on the mark's
own edge, and opens a new one.

The core pushes the four words of frame n into the 8-word output FIFO, each
with frame n's tag and with a first-word mark on a[0], and publishes its write
pointer only after a[3]. An output pushed while the FIFO holds two frames is
discarded. When the slot of the mark with tag t launches its first word (edge
32), the transmitter discards every complete frame whose tag is not t-1 (modulo
16), and then sends frame t-1 if the FIFO holds it. Otherwise the slot sends
zero on every speaker. In that case UNDERRUN is set if frame t-1 had been
received whole and passed to the core, and is not set otherwise (after a reset,
or for a dropped frame). A frame that a BIST start discards from the input FIFO
counts as passed. A complete frame that arrives after its slot is discarded at
the next slot.

A step that was running when a sample reset started has its output discarded
by the core. It runs on the eight words of its own frame, also when the core
was still reading them as the reset started.

4 Register ring
===============

4.1 Frames
----------

The ring is a serial register port on ring_clk. While ring_sel_n is low, each
rising edge of ring_clk shifts ring_din into a 32-bit shift register, MSB
first, and ring_dout shows the register's MSB. Several parts can be chained,
ring_dout to ring_din, with ring_sel_n shared, by shifting 32 bits for each
part. The first rising edge with ring_sel_n high after it was low ends the
frame, and the part takes the 32 bits that it holds as its command.

========= ======= ==========================================
Bits      Field   Meaning
========= ======= ==========================================
31        WRITE   1 for a write, 0 for a read
30 to 24  ADDR    register address
23 to 0   DATA    write data, ignored for a read
========= ======= ==========================================

The answer to a command is shifted out by the next frame. Its format is given
below.

========= ======= ===============================================================
Bits      Field   Meaning
========= ======= ===============================================================
31        DONE    the command completed
30        BUSY    the previous command was still running when this frame started
29        NRDY    the core was in reset, clearing its memories or running BIST
28        ERR     the address is not defined, or the write was refused. DONE is
                  set with it, and DATA is zero
27 to 24           zero
23 to 0   DATA    read data, or the DATA field of the write as sent
========= ======= ===============================================================

4.2 Handshake
-------------

At the end of a frame the ring side starts the command if none is pending, and
loads the shift register with an answer of BUSY alone. When the core
acknowledges, the ring side loads the real answer, at once if ring_sel_n is
high, or else at the end of the frame being shifted. A frame that starts while
a command is pending shifts out BUSY, and its own command is ignored. Its
answer is the one loaded when the pending command completes. A register access
completes in time for a next frame whose first shift edge is the eighth
ring_clk edge after the edge that ended the frame, or later. A memory-window
access waits for the sequencer to be idle, which takes at most one step
(3,636 core cycles, 31.6 us at 115 MHz).

While the core is in reset, clearing its memories or running BIST, the ring
side answers every command with NRDY and passes nothing to the core. A ring
reset drops the frame being shifted and returns the handshake to idle. The
answer of a command that the core was running is then discarded. A command sent
after the reset runs once that command has ended, and frames shift out BUSY
until then.

4.3 Registers
-------------

All registers are 24 bits wide. Unused bits read as zero and ignore writes. A
read of an undefined address, or a write to a read-only one, answers ERR.
Revision 1.2 adds FLAGS[4] and IRQ_EN[4] and its own ID value, and revisions
1.3 to 1.8 have the same function in all layers. Every other bit and address
is the same in revisions 1.0 to 1.8. Revisions 1.0 and 1.1 read bit 4 of FLAGS
and IRQ_EN as zero and ignore writes to it. Release 1.4 changes only the time
at which the statistics update ends (section 4.4). Release 1.6 keeps the
register map and changes only the outcomes of a sample reset and of a CTRL
write at a step start (sections 3 and 5). Releases 1.7 and 1.8 change only
the layout.

======= ============ ======= ============================================================
Address Name         Access  Contents
======= ============ ======= ============================================================
0x00    ID           R       24'hA4C001 in revisions 1.0 and 1.1, 24'hA4C002 in revisions
                             1.2 to 1.8
0x01    CTRL         RW      [0] ADAPT_W, [1] ADAPT_C, [2] ADAPT_S, [3] PROBE_EN
0x02    STATUS       R       [0] core ready, [1] clearing, [2] BIST running, [3] step running
0x03    FLAGS        R/W1C   [0] UNDERRUN, [1] OVERRUN, [2] FRAME_ERR, [3] BIST_DONE,
                             [4] GAIN_LIMIT (from revision 1.2)
0x04    IRQ_EN       RW      [3:0] enable for the FLAGS bits of the same position,
                             [4] from revision 1.2
0x05    MU_W         RW      [23:0] step mu_W
0x06    MU_C         RW      [23:0] step mu_C
0x07    MU_X         RW      [15:0] step mu_X
0x08    G_MIN        RW      [14:0] lowest probe gain
0x09    G_MAX        RW      [14:0] highest probe gain
0x0A    G_STEP       RW      [14:0] probe gain change per frame
0x0B    LAMBDA       RW      [2:0] smoothing shift, reset value 4
0x0C    BIST         R/W     write [0] = 1 starts BIST (answered DONE). Read: [9:0]
                             failed macros in the order REF, CF0, CF1, FX0, FX1, FX2,
                             FX3, PM, XU, PH
0x0D    FRAMES       R       frames whose step has ended since core reset, counted on over
                             BIST runs, modulo 2^24
0x0E    STEP_MAX     R/W     longest step in core cycles since reset; any write clears it
0x10+m  PE           R       Pe[m], m = 0 to 3
0x14+m  PF           R       Pf[m]
0x18+s  GAIN         R       G[s]
0x20    WIN_ADDR     RW      [8:0] word address, [9] half (0: bits 23:0, 1: bits 47:24),
                             [11:10] memory (0 CF0, 1 CF1, 2 PM, 3 XU)
0x21    WIN_DATA     RW      the coefficient that WIN_ADDR selects
======= ============ ======= ============================================================

All registers reset to zero except LAMBDA. A BIST run leaves FRAMES, STEP_MAX,
CTRL, IRQ_EN, MU_*, G_*, LAMBDA and WIN_ADDR as they are. FLAGS bits are set by
events and cleared by writing 1. ring_irq is high while any FLAGS bit is set
whose IRQ_EN bit is set. BIST_DONE is set when a BIST run and its clear sweep
end. Writing BIST while a run is in progress has no effect.

GAIN_LIMIT is set by a step in which the probe gain update of any speaker is
held at G_MAX, that is, where ``max(G[s] +- G_STEP, G_MIN)`` exceeds G_MAX and
G_MAX is written. An update held at G_MIN, or not limited, leaves it as it
is. With G_MIN above G_MAX every update is floored to G_MIN, then held at
G_MAX, so it sets GAIN_LIMIT. The flag is set on the clock edge at which the
gain register takes the held value. A probe restart in the cycle of the update
clears the gain instead and sets nothing. Like bits 0 to 3, GAIN_LIMIT is
cleared by rst_n alone. A sample reset or a ring reset leaves it as it is.

A WIN_DATA write writes only the selected 24 bits, through the macro's bit
mask. It is refused with ERR on CF0 or CF1 while ADAPT_W is set, and on PM or
XU while ADAPT_C or ADAPT_S is set.

4.4 Statistics update
---------------------

PE, PF, GAIN and GAIN_LIMIT change after the step, in the statistics update
(Busia-ANC road-noise controller, section 3.8). The update starts in the
cycle after the push of a[3] and ends 221 core cycles later, 217 in release
1.3. A speaker's GAIN and GAIN_LIMIT change in the same cycle, and the four
speakers follow one another 55 cycles apart. At LANES = 6 the update ends
3,866 core cycles (33.6 us) after the sample clock edge that takes the
frame's last word, and the last gain is written 17 cycles earlier. A read of
these registers that runs after that sees the values of the frame. STEP_MAX
and STATUS bit 3 cover the step alone, not the update.

5 Requests that meet
====================

The outcome wherever two requests can meet on one resource is given below.

================================================ =========================================================
Case                                             Outcome
================================================ =========================================================
Memory-window access while a step runs           The access waits until the step ends, then runs before
                                                 the next step starts.
Frame accepted in the same cycle as a window     The window access runs first. The step starts when it
access is ready                                  ends.
Register write to MU_*, G_*, LAMBDA or CTRL      Takes effect at the next step start. A step uses the
during a step                                    values that it read at its start. The same holds for a
                                                 write during the statistics update after the step,
                                                 which uses the values of its step's start.
BIST start during a step                         Core-ready drops at once. The step completes and its
                                                 output is pushed. BIST then runs, frames in the input
                                                 FIFO are discarded, and the clear sweep follows.
Frame mark during a step                         The frame waits in the input FIFO. The step in progress
                                                 is unaffected.
Frame complete during the statistics update      The frame waits in the input FIFO. Its step starts 2
                                                 cycles after the update ends.
Ring frame while a command is pending            The frame shifts out BUSY and its command is ignored.
rst_n during a ring command                      The command is dropped or runs once, never twice. The
                                                 ring answers NRDY until the core is ready.
ring_rst_n during a ring command                 The command runs once or not at all, and its answer is
                                                 discarded.
FLAGS event in the cycle of a write of 1 to its  The bit stays set: the event wins over the clear. This
bit                                              holds for GAIN_LIMIT as for bits 0 to 3.
smp_rst_n during the four output pushes          The output of that step is discarded. The speaker order
                                                 is right from the next frame.
================================================ =========================================================
