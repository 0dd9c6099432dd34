Clean run clean-1 (stopped)
===========================

``make signoff`` was started from a clean clone of commit ``7717531`` with
its build folder linked to an empty folder. While the repair stage ran, the
checkout moved to commit ``35a63f2``, which changes only
``flow/global_route.tcl`` and ``flow/eco.tcl`` among the flow's inputs, so
every stage from global routing on was built with the inputs of ``35a63f2``
and every stage before it with inputs that are the same in both commits.

=============== ========== =========================================
Stage           Started    Notes
=============== ========== =========================================
synth           14:54:56   4 min
floorplan to    14:59:09   1.5 min, 68 tie cells
scan
global_place    15:00:38   25.5 min, beside a CI run
repair          15:26:12   3 min
detail_place    15:29:17   1.5 min
cts             15:30:39   7 min
global_route    15:37:28   29.5 min
detail_route    16:06:57   on 14 threads
=============== ========== =========================================

Global routing
--------------

.. code-block:: text

   clock_mend: 21 clock nets over the slew target, 12 drivers moved to their loads
   clock_mend: 1 far clock pins moved to a nearer leaf, 8 given a buffer
   global_route: 1602 hold buffers on the branches of 1179 endpoints, 15 endpoints left
   global_route: 25 hold buffers on the branches of 21 endpoints, 12 endpoints left
   worst slack max -0.05    (setup, 1 endpoint)
   worst slack min -42.27   (hold, 6 endpoints, index macro 0 read address)

Before its repairs the stage had -37.1 ps of setup and -165.5 ps of hold,
against -4.2 ps and -63.9 ps on rebuild-2's tree. The hold left over is on
the read address of index macros 0 and 1. The read clocks of the four index
macros no longer arrive together. With placement parasitics on the tree
stage's database:

============== ======================== ========================
Index macro    clean-1 rclk, early/late rebuild-2 rclk, early/late
============== ======================== ========================
bank 0         390.7 / 643.7 ps         279.5 / 488.2 ps
bank 1         322.3 / 554.2 ps         277.6 / 494.0 ps
bank 2         256.3 / 463.3 ps         272.8 / 487.4 ps
bank 3         265.7 / 476.3 ps         258.3 / 459.5 ps
============== ======================== ========================

Bank 0's read clock arrives about 110 ps later than in rebuild-2, so its
read address needs more hold delay than its 40 to 95 ps of setup slack can
pay for, and neither the branch repair nor ``repair_timing -hold`` adds it.
The tree stage feeds each macro clock buffer from one level above the leaf
buffer of the nearest register on the ungated core clock, chosen by distance
alone. Why that feed is later in this tree (whose placement differs from
rebuild-2's, since the tie cells are now split at the floorplan) has not been
traced. The ECO cannot mend the bank 0 pins with its present rules, so the run was
stopped by hand 11 minutes into detailed routing.

Tracing the read clock of each index macro up the tree stage's database
shows where the time goes. The macro's buffer is fed through two ``BUFx4``
delay cells, and the stage places both delay cells beside the macro, so the
first of them hangs on a long wire from its feed:

.. code-block:: text

   bank 0 rclk: feed clkbuf_2_3_0_clk_core_regs at 337 ps, delay_0 out 567 ps, delay_1 out 598 ps
   bank 1 rclk: feed clkbuf_2_3_0_clk_core_regs at 337 ps, delay_0 out 479 ps, delay_1 out 509 ps
   bank 2 rclk: feed clkbuf_2_2_0_clk_core_regs at 337 ps, delay_0 out 391 ps, delay_1 out 418 ps
   (rebuild-2: every feed at 320 to 330 ps, delay_0 out 414 to 420 ps)

(late arrivals at SS, placement parasitics). A trial of the tree stage that
spread the delay cells along the line from the feed to the macro brought
bank 0's read clock to 331.4 / 578.8 ps and bank 1's to 315.8 / 555.0 ps,
against 258.3 / 472.6 ps and 257.4 / 470.4 ps for banks 2 and 3: better, but
still 70 ps apart, and it left setup on the read addresses of banks 2 and 3
38 to 59 ps short with placement parasitics. It was not kept. The feed of each
macro clock has to be chosen by its arrival rather than by distance, or the
delay cells sized per macro, and the tree stage run again.

Not run: the ECO, the swap stage, the final stage, GDS, views, signoff and the
project's own checks.
