rsu_chip route 19
=================

Route 19 is the first layout of the top with the block test's turn balance in ``acq``
(0b17868). A steady tone that the front end puts within about 361 kHz of either FSK tone had
passed the old block test and was declared like a preamble. The RTL now also needs the turns of the
unsquared samples to balance over a block and the block before (specification, section acq). The
block is rsu_fe route 7, unchanged, whose views the build folder still held. The run was stopped
twice in its ECO stage and gave no final database, so it was not signed off::

    make chip-gds CHIP_CPUS=4-11 CHIP_THREADS=8      (0b17868, then 6718233)

Synthesis to detailed route
---------------------------

The top synthesizes to 40,531 cells (route 18: 38,914), 23,592 um2 more in the synthesis report.
The tree stage left core_clk at 2.857 to 3.299 ns (skew 0.442 ns). At the global route, overflow
0 and 3.415 m of wire::

    fresh route after_repair: slow max worst slack -0.014 tns -0.014
    fresh route after_repair: slow min worst slack 0.019 tns 0.000
    fresh route after_repair: fast min worst slack 0.010 tns 0.000

The detailed route ended with no violation and 2.624 m of wire, 40 minutes after synthesis started.

ECO, first attempt
------------------

The functional round's rule takes back the first buffer of a front-end delay chain when the front
ends' latest register, with 0.1 ns added for the views, lies above 3.45 ns, and when their earliest
sink less the buffer's delay stays above the rest of the domain. Two chains fed u_fe2 and u_fe3's
core clock in series, and the rule judged both on the same arrivals::

    eco: clock_delay_262_0 (0.124 ns) ahead of u_fe2/core_clk, u_fe3/core_clk, from 3.140 to 3.519 ns
         with the views' allowance, rest of the domain from 3.010 ns: taken back
    eco: clock_delay_28_0 (0.125 ns) ahead of u_fe2/core_clk, u_fe3/core_clk, from 3.140 to 3.519 ns
         with the views' allowance, rest of the domain from 3.010 ns: taken back
    core_clk     all         5199   2.811   3.287   3.441  skew 0.630

Both buffers went, 0.249 ns in all, and the domain's skew came to 0.630 ns against the 0.6 ns
target. The round was stopped in its shift pass. Since 6718233 each buffer taken back lowers its
sinks before the next chain is judged (``flow/rsu_chip/eco.tcl``).

ECO, second attempt
-------------------

From the same routed database, the round took back one buffer and kept the second::

    eco: clock_delay_28_0 (0.125 ns) ahead of u_fe2/core_clk, u_fe3/core_clk, from 3.017 to 3.396 ns
         with the views' allowance, rest of the domain from 3.010 ns: kept
    core_clk     all         5199   2.920   3.287   3.440  skew 0.520

Setup at the slow corner went from +0.437 to +0.447 ns and fast-corner hold from -0.033 to
+0.011 ns. The run was stopped again in its shift pass, because CI on 2b1f72a failed: Icarus, in
the four-state reset simulation, stopped on ``acq``'s continuous assignment of ``octant_step``
ahead of the line that declares it, which Verilator and read_slang had accepted. The fix (821e013)
moves the assignment below the declaration and changes no logic, but it changes the RTL, so the
layout had to start again from synthesis (rsu_chip route 20).
