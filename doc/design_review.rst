Design review
=============

The architecture was reviewed against the requirements before design work started, by readers who
had no part in it and who worked concrete cases through it. A second review covered the changes that
followed. Writing the specification brought out the cases D1 to D8, and the RTL, its benches and the
first placements brought out D9 to D16. The clock rework of release 1.2 (specification, Clock
structure and targets) was reviewed before its runs by a reader with no part in it, which brought
out C1 to C8. Each row gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. Chip bench runs are named by their ``+test``
argument, front-end bench runs likewise, and placement runs by the title of their run record.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Each front end synchronized its own run enable. A window edge that falls within the spread of
       the four synchronizers starts one copy an ADC cycle apart from the others, which slips its
       mixer and decimation phase by one sample (90 degrees at the IF). Every later angle and weight
       of that element is wrong until a pad reset.
     - Run enable, clear and coefficient strobes are made once at the top on the ungated ADC trunk
       and enter every copy as ADC-domain ports.
     - chip ``windows``: one tone on all four buses, window toggled at random phases 120 times, then
       a burst whose three angles read zero
   * - R2
     - serious
     - The clocks followed the window strobe. A burst whose last bits were still in the CIC and FIR,
       or in ``demod`` and the table, when the window closed was frozen, reported late with a wrong
       time stamp or not at all, and its tail joined the next preamble. A frame longer than the
       window stalled the same way.
     - Front-end enable from window, frame busy or pending request, with a drain. Datapath gate on
       until the report and table update are written. Frame length bound. The first
       ``FE_INVALID`` outputs after a start are not written and the search restarts at the write
       count.
     - chip ``windows``: a burst ending 0.5 us before the strobe falls and a frame running past it,
       both reported before the next window with their own time stamps
   * - R3
     - serious
     - A command reset of one domain cleared one side of a Gray count or handshake. An ADC reset at
       count 300 changes six Gray bits at once, so the core can take a value never written, and
       ``snap_seq`` replays 212 stale samples. A host-link reset resent 300 queued words.
     - Counts, Gray pointers and handshakes take the pad reset only. After a command reset the reader
       moves to the synchronized write count and ``host_tx`` empties the queue.
     - chip ``resets``: each domain reset alone in mid-traffic with the reader behind, no sample or
       word twice, an access in the first cycle after each reset
   * - R4
     - serious
     - ``rsu_fe`` at 700 x 560 um left 14.5 um beside its 685.49 um SRAM for halo and margin, the
       block was 75% full, and a west column of three such blocks was taller than the core.
     - Block 760 x 580 um with logic rows near 60%, front ends in a 2 x 2 block with a central
       channel. The 53% is the chip's flat utilization (own script). The per-level box figure is
       reported beside it. The block height changed later (D10).
     - ``rsu_fe`` placement run, own utilization script, floorplan check in CI
   * - R5
     - serious
     - In ``shift`` the scan clock reached the ADC and host trees through multiplexers at pads about
       2 mm from ``core_clk``. ADC registers lagged the core's by about 1.5 ns and their insertion
       passed 3.5 ns.
     - The three clock pads side by side on the north edge with the multiplexers beside them, all
       trees built to one insertion target. Pad list changed (``irq`` east, four ``adc3_data`` bits
       west).
     - own skew and insertion script, flat across levels with SRAM pins, both modes, routed chip
   * - R6
     - minor
     - Host outputs launch on the edge that forwards ``host_tx_clk``. At the fast corner into 10 pF
       the data lead the clock by about 0.3 ns against 1 ns of hold, a miss of about 1.35 ns.
     - Same-edge launch kept, about 1.4 ns of delay on the data outputs at fast (3 ns at slow) paid
       from about 10 ns of setup margin.
     - ``rsu_chip`` sign-off timing, ``func``, output hold at fast
   * - R7
     - minor
     - FM0 path metrics saturated at 12 bits without normalization. After about 32 bits both states
       sit at 4,095 and every decision is a tie.
     - Both metrics reduced by the smaller each step. They stay below 511 and the add-compare-select
       stays one cycle.
     - chip ``windows`` (a frame of L = 64) and ``workload``, ``model/check_model.py``
   * - R8
     - minor
     - Complex products in three real products have 17-bit operands, and so does the FIR pre-adder,
       so 16 x 16 multipliers were too small.
     - 17 x 16 multipliers in two stages, pre-adder ahead of the first.
     - ``rsu_fe`` bench, bit-exact against the model, and placed timing at slow
   * - R9
     - minor
     - The lag-8 frequency estimator removes the modulation only for tones at multiples of 512 kHz.
     - Superseded by S1.
     - as S1
   * - R10
     - minor
     - A coefficient load with the window closed never completed, because its acknowledge came from
       the gated ADC tree, and a second load meanwhile was lost or overwrote the first.
     - A pending request holds the front-end enable, the bank switches at an output boundary and the
       reply follows the switch.
     - chip ``commands``: two loads to one element with the window closed, both replies, the last
       value in force
   * - R11
     - minor
     - The host-link reset was decoded in the core and released with one host cycle of uncertainty,
       so the first access after it had no defined cycle.
     - ``host_rx`` recognizes the reset itself and holds it for exactly 32 ``host_clk`` cycles,
       counted outside that reset.
     - chip ``queue`` and ``resets``: a command whose first nibble is sampled at edge E + 34
   * - S1
     - serious
     - The lag-8 estimator cancels on runs of FM0 ones, since half of the window offsets turn by
       180 degrees (coherence 0.08 at most in the model). A plain lag of 2 keeps the modulation in
       the pairs that straddle a chip transition, which oppose the rest and pull its coherence on
       alternating chips down to 0.55, near the detection threshold of 0.5.
     - Squared-sample estimator at lag 1. Both tones square to 180 degrees a sample for any bit
       pattern, range plus and minus 1.024 MHz.
     - ``model/check_model.py`` (plus and minus 232 and 600 kHz), chip ``offsets`` (plus and minus 232
       and 320 kHz)
   * - S2
     - serious
     - The datapath clock stopped at the window's end while preamble samples were still in the front
       ends, so they were written but never read.
     - The datapath gate also holds while the front ends run, drain included, and while any written
       sample is unread.
     - chip ``windows``: a burst swept across the window's end
   * - S3
     - serious
     - Emptying the queue while a report was being written split a packet, and the host then read a
       header from the middle of a report.
     - The write pointer is published only after a whole packet, held stable and qualified by a
       synchronized toggle. A datapath clear or an aborted frame returns the private pointer to the
       published one, and a host-link reset empties the queue only to a published boundary.
     - chip ``resets``: resets in mid-traffic
   * - S4
     - serious
     - A host command sent with the window closed found no clock in the control logic and was never
       answered.
     - Command-clock gate, on from a received command until its reply is written, counted in the
       idle power.
     - chip ``commands``: every opcode with the window closed
   * - D1
     - minor
     - The acquisition budget gave the decision four cycles, but the lag products alone need their
       two multiplier stages after the squares, then the block sums and the test. The decision takes
       six.
     - Budget restated with the decision at its full length. The area rework later shared the
       ``acq`` products on a squarer and two multipliers (decision 11 cycles) and took the CORDIC off
       the path (D11). The path measures 40 of 48 cycles. An RTL assertion holds the core-side part
       to 44 cycles from the decoded count.
     - RTL assertion in every chip run, chip ``offsets``
   * - D2
     - minor
     - At ``FIR_TAPS`` = 24 the centre sample of an output reaches the Gray count 129.5 ADC cycles
       after the pins and the declaration needs about 12 more to come back as frame busy. A burst
       declared on samples from the last 0.3 us of the window lost its front ends after the 128-cycle
       drain, and its frame was spliced by the restart. The case holds for 22 taps and more.
     - Drain of 160 ADC cycles, 25.5 cycles of margin at 24 taps and 73.5 at 12. A declaration on
       samples consumed during the drain is covered by the stop that the search confirms before the
       run enable falls (specification, Front-end latency and drain).
     - chip ``windows`` sweep, run again at the final ``FIR_TAPS``, and chip ``drain``: the window's
       fall stepped by one ADC cycle across the point of declaration
   * - D3
     - minor
     - The north ADC pads of ``u_fe2`` and ``u_fe3`` (core x 13 to 690 um) stand above the table
       pair, which no vertical signal layer can cross.
     - These eight nets run in the 35 um gap between the pad row and the core, where only the
       ring's top metals are used.
     - global route of the chip, ADC input timing at sign-off
   * - D4
     - minor
     - The kit's flow configuration lists ``sg13g2_slgcp_1`` as a cell not to use, yet every root and
       fine clock gate is that cell. A synthesis that takes gates from the mapped library adds no
       fine gates, and the idle bound then rests on the root gates alone.
     - The synthesis script inserts the fine gates by cell name on banks of eight or more
       flip-flops, and the root gates are instantiated in the ``clock_gate`` wrapper.
     - gate count in the synthesis report, idle power at sign-off
   * - D5
     - minor
     - The reply to a host-link ``RESET`` waits behind a frame report that is being written. A host
       that takes the first packet after the link reset as that reply misreads a report.
     - The interface states the order. The host finds the type in each header.
     - chip ``resets``: host-link reset with a report waiting
   * - D6
     - minor
     - An ADC command reset in the middle of a frame left a gap of 16 + 8 ``FE_INVALID`` ADC cycles
       in the sample stream, which the demodulator decoded across.
     - After the front-end clear the datapath is cleared as by a datapath reset, so the frame is
       dropped and the search restarts at the write count.
     - chip ``resets``: ADC reset while a frame is replayed
   * - D7
     - minor
     - The table SRAMs come up with arbitrary contents. From the all-ones start every entry is valid
       with ID 0xFFFFFFFF and every frame is counted as table full.
     - The table clears all 256 entries after the pad reset, with ``STATUS`` bit 3 high meanwhile.
     - gate-level runs from all-ones and random starts, chip ``table``
   * - D8
     - minor
     - The squared-sample estimator is biased by the front end's smoothing of chip transitions. At
       232 kHz the model's estimate ranges from 1,828 to 3,317 LSB against a true 3,712, depending on
       the decimation phase. The residual offset after derotation reaches about 118 kHz.
     - None yet. Decoding holds, since the residual turns a chip by at most about 43 degrees. A bias
       correction, or an estimate from chip centres only, changes the architecture and needs a
       review first.
     - chip ``offsets`` and ``workload`` (the RTL equals the model within 1 LSB at one alignment,
       but the bench's 1,280 LSB tolerance would not catch a fault of a few hundred LSB)
   * - D9
     - serious
     - The requirement sizes the chip at about 32,000 cells through the FIR tap count. The first
       synthesis at 16 taps gave 82,479 logic cells. No tap count from 12 to 24 comes near the figure,
       since two FIR lanes remain at 12 taps and the CIC, the banks and the datapath's multipliers set
       the size.
     - None within the function. ``FIR_TAPS`` is 12 and the datapath was reworked for area, which
       gives 71,057 logic cells. The requirement's figure is missed.
     - run record Cell count and FIR_TAPS
   * - D10
     - serious
     - ``rsu_fe`` at 760 x 580 um filled its logic rows to 85%, and detailed placement moved cells by
       up to 95 um, with no room for the clock tree and hold repair. At 730 um the 2 x 2 group and the
       table pair no longer fit the plan's 1,860 um core, where the cells and SRAMs would also fill
       65%.
     - Block 760 x 730 um, rows 53.1% full. Trial die 2,800 um (core 2,089 x 2,087 um, flat 51%). The
       die for 53% is set at RTL freeze, about 2,764 um on the trial's figures.
     - rsu_fe placement 1 and 2, rsu_chip placement 1 (run C) and 2, own utilization script
   * - D11
     - serious
     - The plan's CORDIC at two iterations a cycle took about 11.7 ns at the slow corner in a trial
       synthesis of ``acq``, against 8.474 ns. At one iteration a cycle on the acquisition path the
       path passes 48 cycles.
     - One iteration a cycle, off the path. The first replayed sample is derotated at phase 0, which
       needs no frequency, and the second waits for the NCO (up to about 35 cycles once a frame). One
       CORDIC serves ``acq`` and ``array``. Measured 40 of 48 cycles.
     - RTL assertion in ``snap_seq`` in every chip run, chip ``offsets`` and ``workload``
   * - D12
     - minor
     - The requirement ends the acquisition path at the combiner. The first combined output follows
       the training pass, about 14.8 us after the declaration at K = 8, so no design that trains on
       the replayed preamble meets 48 cycles read that way.
     - None. The path ends at the first derotated sample at the correlator and combiner input, which
       in ``array`` is one register and one multiplier, as in the plan's budget. Catch-up still comes
       within about 25 bit periods at K = 8.
     - RTL assertion, chip ``workload`` replay figures
   * - D13
     - minor
     - The key memory's read data (5.47 ns from the SRAM clock at slow) went through the ID compare
       before any register, -0.65 ns in rsu_chip placement 1, run B.
     - The key word is registered before the compare, one more cycle a probe (four, at most 32 for an
       update).
     - rsu_chip placement 2 (setup +0.37 ns), chip ``table``
   * - D14
     - minor
     - In ``func`` the path from ``host_rx_data[k]`` to the front ends' ``scan_in`` was timed as a host
       to ADC crossing, -15.06 ns on four endpoints and all of the core TNS of -58.6 ns in rsu_chip
       placement 1.
     - The chain inputs are ANDed with ``test_mode`` at the top, and case analysis on ``test_mode``
       removes the path in ``func``.
     - rsu_chip placement 2 (TNS 0), scan shift through every chain
   * - D15
     - minor
     - After a pad reset or a clear the front end's result register loads three times before output
       0, and the block dropped three outputs too few, so the snapshot took samples of a filter that
       was not yet full.
     - The drop count after a reset or clear includes the three loads. The first written sample is
       output ``FE_INVALID``.
     - ``rsu_fe`` bench ``clear`` and ``resets``, every written sample against the model
   * - D16
     - minor
     - Two commits on consecutive ADC cycles gave one bank switch and one acknowledge.
     - Pending commits are counted up to three, and each switches at its own boundary with its own
       acknowledge. A commit that finds three pending is ignored.
     - ``rsu_fe`` bench ``coef``, acknowledges counted against commits in every run
   * - C1
     - serious
     - The first form of the top's balancing gave each load of a net the whole steps by which its
       latest sink was early, and compared only latest sinks at the net above. A branch up to one step
       early kept its lag at every net with two or more loads, and most top registers sit behind 9
       to 13 such nets, so the lags added up to 0.47 to 0.76 ns in a model of route 12's tree.
     - The delay goes top-down against the latest sink of all, with what was added above each net
       counted, and a second pass rounds each branch to the nearest step, so that no branch lands
       more than half a step from the target.
     - tree stage report "one insertion target, shift" (rsu_chip tree 1), ``flow/checks/clock_tree.tcl``
   * - C2
     - serious
     - In ``rsu_fe`` about 37 adc registers are ungated, about 600 sit behind one gate and 726 behind
       two. With the gates at the middle and equal buffer levels the classes would spread over about
       0.55 ns (estimate), against the 0.15 ns line of the block.
     - Each gate class gets a matching delay by construction, so that every register sees the same
       cells from its pin.
     - rsu_fe tree stage report per pin (rsu_fe route 5), block views' clock tree paths
   * - C3
     - serious
     - Without the host link region (trial t16) the flat utilization was 52.63%, and the shallower
       trees remove more cells, so the figure falls under the 52.50% that the project's script used
       to require. The die is frozen by the sign-off outline, and no logic may be added to make up
       the size.
     - The script passes a figure that rounds to at most 53%. A lower figure is reported.
     - ``flow/checks/flat_utilization.tcl`` on the tree stage and the final database
   * - C4
     - serious
     - The table and queue clock pins were placed 0.3 ns before the mean of the top's own registers,
       while the domain's latest sink is a front-end register. On route 12 the key table's pin already
       sat 0.615 ns under core_clk's latest sink.
     - A memory pin is placed at the later of the register mean less 0.3 ns and the domain's latest
       sink less 0.45 ns.
     - ``flow/checks/clock_tree.tcl`` memory pins, integration notes' SRAM pin table
   * - C5
     - minor
     - Delay for a whole tree below a test multiplexer went in front of its scan input, so it acted
       only in ``shift``. The host tree would then launch its outputs 0.31 ns earlier in ``func`` at
       the fast corner against an unchanged forwarded clock, and ``irq`` would lose its output hold
       (estimate).
     - A multiplexer's delay goes behind its output and acts in both modes.
     - sign-off hold in ``func`` at fast on the host outputs
   * - C6
     - minor
     - A root tap drove up to eight first chain stages of up to 900 um, about 1.3 pF, which costs
       0.47 ns at slow against the 0.30 ns line of the drive and tap buffers.
     - A chain longer than 300 um starts with a strong buffer beside its root.
     - tree stage report "fine gates on their chains"
   * - C7
     - minor
     - Chain extensions and delay cells were placed at the far end of a 900 um stage, where a buffer of
       the fourth size (0.31 um^2 of gate) meets a Metal4 leg whose antenna ratio reaches 572 against
       the kit's 200.
     - Extensions go ahead of a chain's first buffer and delay cells beside the net's driver, so that
       every long stage ends at a strong buffer.
     - ``flow/checks/antenna_strict.sh``, sign-off antenna item
   * - C8
     - minor
     - The first plan gave Metal4 and Metal5 a quarter of the lower layers' resistance. The kit gives
       Metal2 to Metal5 one sheet resistance, 0.103 ohm per square. The platform's 2.49 and
       0.63 ohm/um are fitted estimates.
     - The repeater spacing is derived from the kit's sheet resistance. The clock nets keep Metal4 and
       Metal5 for their free tracks, and the tree stage estimates them with the Metal4 figure, the
       nearest to the kit's.
     - global route clock report against the tree stage's (rsu_chip tree 1)

The budgets below were recomputed. All are met, the SRAM read slack only with the early SRAM clock.
Static IR drop and current density rest on the grid runs, which have not been made.

==============================  ============================================================
budget                          figure
==============================  ============================================================
signal pads                     64 pads for 64 signals, 1,600 um of pads on a 2,160 um row
                                (trial die)
acquisition                     40 of 48 cycles, measured in a simulation of the datapath
replay                          2.40 times real time
snapshot backlog                349 of 448 samples at K = 15 (hand estimate)
front-end drain                 134.5 of 160 ADC cycles at 24 taps
FIR lanes                       12 to 24 taps at one output per eight ADC cycles
SRAM read slack at slow         +0.28 ns with ideal clocks (rsu_fe placement 2), about 1.2 ns
                                by hand with the SRAM clock 0.3 ns early
SRAM input hold                 about one delay cell per pin
FM0 metrics                     below 511 after normalization
idle power                      near 7% of full load (hand estimate)
==============================  ============================================================
