=======================================
Busia-ANC integration notes
=======================================

1 Board connection
==================

Busia-ANC is a whole chip with its own pad ring, so integration means the
board and the head unit's DSP. The sample bus is system-synchronous to
smp_clk, which the DSP supplies. The DSP must launch smp_in_* at most 26.4 ns
after a rising edge and hold it at least 2 ns after the next, and it must
sample smp_out_* on the rising edge, allowing 26.4 ns from the previous one.
Every output drives a board load of up to 10 pF.

The three clocks are independent. clk must run at 115 MHz or less, and it is
the only clock in scan test. smp_clk is 24.576 MHz, and ring_clk is 10 MHz or
less.

2 Supplies
==========

Core VDD and VSS each enter through six pads, three on the east edge and three
on the south. The west and north edges carry only the I/O supply. The core
supply is 1.2 V typical (1.08 V to 1.32 V), and the I/O supply is 3.3 V.

3 Start-up
==========

The start-up order below gives a controller that adapts from its first frame.

1. Hold rst_n, smp_rst_n and ring_rst_n low for at least 500 ns with all three
   clocks running, then release them in any order.
2. Poll STATUS through the ring until core ready reads 1. The clear sweep
   takes 512 core cycles after rst_n is released.
3. Write MU_W, MU_C, MU_X, G_MIN, G_MAX, G_STEP and LAMBDA. Optionally load a
   path model into PM and XU through WIN_ADDR and WIN_DATA while CTRL is zero.
4. Write CTRL to enable adaptation and the probe. The next accepted frame is
   frame 0.
5. Start sending frames. The first slot sends zero, and each later slot
   carries the anti-noise of the previous frame.

4 Register ring use
===================

Leave at least 8 ring clock cycles between the end of one ring frame and the
start of the next, so that a register access has completed. A memory-window
access can wait for up to one step (about 24 us). A frame that arrives before
its predecessor's command has completed returns BUSY, and its command must be
sent again. While BIST runs the ring answers NRDY to every command, so BIST
completion is seen as the first answer without NRDY, followed by a read of the
BIST register.

In a chain of parts, ring_dout of one part feeds ring_din of the next, and the
host shifts 32 bits for each part while ring_sel_n is low.

5 Test
======

Scan test uses test_mode = 1 and clk at up to 25 MHz. There are four chains,
scan_in[i] to scan_out[i], and scan_en selects shift. test_mode must be held
low in the application.
