=======================================
Run 1: first synthesis and placement
=======================================

The first synthesis of the whole chip was made at LANES = 8 (commit e60dfed)
and taken through placement on the designed floorplan. It decided the lane
count.

1 Cell count
============

The specification plans about 33,000 cells and allows 6 to 9 lanes after the
first synthesis. The table below gives the counts of synthesis at the slow
corner, without buffers and ties.

======= =================== ============ ========== ======================
LANES   Chip cells          Registers    Step       Source
======= =================== ============ ========== ======================
8       39,734              7,933        2,602      ``make synth``, e60dfed
6       34,048              7,326        3,636      ``make synth``, 202d022
======= =================== ============ ========== ======================

The step lengths are in core cycles, from the bench's STEP_MAX. Each lane is
about 3,000 cells and the operand crossbar about 6,900 at eight lanes, against
the plan's 23,000 for lanes and crossbar together. LANES = 6 comes nearest the
planned 33,000, and its step of 3,636 cycles leaves 1,155 of the 4,791 cycles
of a frame, so the design value is 6. A ninth lane gives no speed, because the
reference memory bounds the path pass.

2 Placement at LANES = 8
========================

``make place`` placed the 8-lane netlist at 52.2% utilization (cells and
macros over a core of 2,026 um). Setup at the slow corner with 5% derate and
ideal clocks had 1.080 ns of slack, and TNS was 0. The worst paths are the
512x64 read paths, as planned.

.. code-block:: text

   slack depth    cells    wires  start -> end
   1.080     1    0.222    0.001  u_core/u_mem_fx0/u_macro/A_DOUT[58] -> u_core/u_mem_fx0/u_read/q[58]
   1.107     1    0.205    0.001  u_core/u_mem_fx0/u_macro/A_DOUT[12] -> u_core/u_mem_fx0/u_read/q[12]

An earlier floorplan of the same netlist showed the probe statistics update
(read Pe, subtract, shift by LAMBDA, add, write back in one cycle, 40 logic
levels) at -0.457 ns. It met in this run but is the first logic path to watch.

3 Not checked
=============

Clock trees, routing and hold were not run. The die came out at 2,752 um
instead of the plan's 2,320, because the cells take 0.87 mm2 rather than 0.6
and the bond pads and seal ring need about 140 um more on each side.
