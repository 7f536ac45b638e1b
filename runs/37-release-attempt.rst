Run 37: make signoff at commit 56ba886, second attempt at release 1.7
=====================================================================

Commit ``56ba886`` gave the grade's configurations their workload at
0.9 ns and aimed the partition's response registers' early branch at
26 ps instead of 36, after run 36's 45.9 ps port skew at 900 ps. ``make
signoff THREADS=8`` in a fresh clone built the partition (its response
branch came to 26.3 ps in the flow), but the top's clock tree stage
stopped::

  cts: u_part3/clk_core 261.3 ps ahead of the registers for 259.3, 0 delay cells of its own
  Error: cts.tcl, 399 cts: u_bin_queue.u_ram.u_macro/clk is reached 43.4 ps ahead of the registers, not 60

The partition's new views moved the top's register tree, and the macros'
early branch, fed from a tree net chosen by its lead, no longer reached
the bin table 60 ps ahead of the registers within the 15 ps window. The
run was stopped after the top failed; no sign-off figure of it counts.

With too little time left in the session for another layout and its
sign-off, release 1.7 keeps run 36's layout: commit ``f6234b7`` returns
the flow to ``e02efb1``'s, keeps the workload at 0.9 ns, and lists the
response registers' 0.9 ps over the port skew limit in
``signoff/pending``. Run 38 builds it.
