rsu_chip route 1
================

The top from its placement on the routed front end's views (``rsu_fe`` route 2), through the
clock trees, routing, fill cells and the final database, then streamed with the front ends'
layout, seal ring and fill. Die 2,800 um, corners slow and fast.

Commands::

    make chip-gds chip-final-timing CHIP_CPUS=8-11
    signoff run signoff/rsu_chip.toml -j 8
    make own-checks scan-shift

Clock trees
-----------

The stock tree builder was tried first on the placed top, with the macro clock pins held off
the nets. Its trees failed the specification by far (slow corner, placement parasitics)::

    core_clk     register    4416   2.739   4.692  10.782
    rise -> rise  2.52 min  5.74 max  3.21 skew

Four causes showed in the clock paths:

- The root gates and test multiplexers are small cells (``sg13g2_slgcp_1``, ``sg13g2_mux2_2``).
  The tree builder starts each tree at its sinks' centre, so the datapath gate drove 0.134 pF
  of wire with a 0.85 ns slew and 1.14 ns of delay.
- The tree builder moved and cloned the root cells towards their sinks, the datapath gate by
  some 800 um and one copy of the adc multiplexer into the south-east corner.
- It balanced the root cells as sinks of the core clock's tree, after four buffers of H-tree
  from the pad (1.7 ns to the datapath gate).
- Nothing balances the trunk registers against the gated trees, nor a fine gate's subtree
  against its neighbours. Trunk registers arrived at 1.5 ns, datapath registers at up to 4.3 ns.

The tree stage (``cts_prepare.tcl``, ``cts_repair.tcl``) now works as follows:

- Before the tree, the macro clock pins (front ends, memories) leave their nets, and the root
  cells are held in place beside the clock pads.
- After the tree, the root cells move from the core tree to one buffer in front of the core
  clock pad, and each drives one strong buffer beside it.
- Every branch of the trees is then delayed to one insertion target, the latest register group's
  mean in shift, where the scan clock reaches all three trees. Delay chains end in a strong
  buffer, so that the branch keeps its drive.
- Each macro clock pin hangs on a chain of its own from its net's root, along a path clear of the
  macros. A front end's pin aims at the register mean less the middle of the latency range that
  its view gives. A memory pin aims 0.3 ns ahead of the mean, for the read path and input hold.
- The forwarded clock's pad leaves its tree leaf for a chain from the host multiplexer's output,
  ahead of the registers that launch its data.
- The flow SDC is read again, and setup and hold are repaired at both corners.

Clock figures of the flow's final report (flow extraction, nominal capacitance, every sink of a
domain including the macro clock pins, whose arrivals are offset on purpose)::

    corner slow  adc_clk  insertion 2.392 to 4.018 ns   core_clk 2.789 to 3.964 ns   host_clk 2.978 to 3.331 ns
    corner fast  adc_clk  insertion 1.111 to 1.863 ns   core_clk 1.264 to 1.767 ns   host_clk 1.282 to 1.449 ns

The own script ``flow/checks/clock_tree.tcl`` measures the trees flat, through the four front ends'
netlists and parasitics, in ``func`` at the slow corner::

    adc_clk: 5507 sinks (4 memory pins), insertion 2.196 to 4.229 ns, skew 2.033 ns
    core_clk: 4590 sinks (7 memory pins), insertion 2.839 to 4.165 ns, skew 1.326 ns
    host_clk: 239 sinks (1 memory pins), insertion 3.026 to 3.385 ns, skew 0.359 ns

Both adc and core trees miss the specification (insertion 3.5 ns, skew 0.6 ns). The shift mode's
insertion target alone was 3.596 ns after the tree stage. Inside the front ends the registers arrive
up to 0.4 ns later in ``u_fe0`` and ``u_fe1`` than in ``u_fe2`` and ``u_fe3``, and the scan lockup
latches arrive early. The tree stage's balance rests on each view's latency range, which does not
give the copies' own arrivals.

Output hold of the forwarded clock
----------------------------------

The output pads rise into the board's 10 pF about 0.8 ns slower than they fall, so the data
left with the forwarded clock missed the 1 ns output hold at the fast corner even with the clock
taken early::

    host_tx_data[7] (output)                3.81    3.07   -0.74 (VIOLATED)

With both corners loaded, the flow read the generated clock's latency from one corner and the
data from the other, and reported -5.46 ns, which hold repair could not mend. The flow SDC now
leaves output hold to the back end, and four delay cells stand ahead of each of the ten data
pads (``forward_delay.tcl``). Each corner is checked in a session of its own.

Routing and ECO
---------------

Global and detailed routing on Metal2 to Metal5, antenna cells beside the front ends' pins, fill
cells, then the ECO stage (``eco.tcl``) in two rounds on the routed database with extracted
parasitics:

==========================  ==================  ==================
round                       before              after
==========================  ==================  ==================
func, slow setup            -0.532 ns           +0.065 ns
func, slow hold             -0.377 ns           +0.087 ns
func, fast hold             -0.131 ns           +0.048 ns
shift, slow hold            -0.286 ns           +0.072 ns
shift, fast hold            -0.176 ns           +0.051 ns
==========================  ==================  ==================

The func round added 131 cells and routed 366 nets again, the shift round 38 cells and 75 nets.
The router ended with no violation. The GDS holds the front ends' layout, the seal ring and fill.
Picture: ``rsu_chip_route_1.png``.

Sign-off
--------

``signoff run signoff/rsu_chip.toml`` in full, both modes, three corners: SIGNOFF FAIL, 10 checks
passed (lock, design, size, bench, coverage, constrained, exceptions, sdc, mutants, goals), and
placement, macros, grid, antenna, power, ir, lvs, corners, parasitics and levels passed with stale
pending rows, which are removed. What failed:

- slack: setup -0.398 ns at the slow corner (16 endpoints, TNS -1.84 ns), hold +0.027 ns. The
  worst paths end on the clock gate enables of two saturating 16-bit counters (``event_counter``,
  the replay figures in ``snap_seq``), whose full test ran through the increment's carry chain,
  and on the power sums in ``acq``. The flow read +0.066 ns: sign-off scales capacitance by 1.12
  at the slow corner and 0.88 at the fast one, which the ECO did not.
- electrical: nine SRAM data inputs over their 0.595 ns slew limit (1.18 ns at most), driven by
  weak wire buffers that the ECO added and routing lengthened; two gated-tree root buffers with 32
  loads, over the fanout limit of 8.
- clocks: slew up to 623 ps at the typical corner on 51 register clock pins, on leaf nets whose few
  registers lie up to 800 um apart.
- drc: metal coverage under 25% in 28 windows of 800 um and global Metal2 at 34.3% (kit fill of
  1 um squares), GatPoly fill beside the seal ring's corners, supply pad bars wider than 30 um
  without slits, and pad bar via arrays overlapping the grid's own.
- routing: top_layer counts the chip's ports, which are the bond pads' TopMetal2 squares.
- structure, crossings, equiv, rtl: the configuration lacked the scan declaration, the lockup
  latches and the crossing entries. Two crossings started from logic (``irq_level``, ``frame_busy``).
- gatesim: the windows and commands tests fail on both netlists at every seed.

Own checks on the same data: scan shift passes at both levels (rsu_fe 1 chain, 1,401 flip-flops;
rsu_chip 4 chains, 10,308 flip-flops), hold cells 1.74% of the top's cell area, current density
25.1% of the limit at most, no signal wire above Metal5, flat utilization 55.91%. Flat timing and
the clock trees fail as above.

Changes that follow
-------------------

- RTL: registered sources for the two crossings; the counters' full tests kept in flops.
- Configuration: scan under [[inserted]], lockup latches under [[allow]], every crossing listed.
- Tree stage: nets with more than 8 loads or loads over 150 um apart are split under group buffers.
- ECO: reads capacitance scaled per corner as sign-off does, and repairs slew with a margin.
- GDS: own metal fill in 2 um and 1 um squares, Activ fill clear of the seal ring, supply pad bars
  in fingers of 28 um with via arrays clear of the grid's.
- Outline: die 2,860 um for 53% flat utilization (specification, Die and core size).

None of these has been through a run yet.
