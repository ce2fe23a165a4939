diadem-rsu specification
========================

diadem-rsu is the baseband receiver of a four-element 5.8 GHz roadside unit for electronic toll
collection. It takes the 10-bit IF samples of four antenna elements, decimates each to complex
baseband, finds uplink bursts from on-board units, removes their frequency offset, measures the
angle of arrival, combines the elements, demodulates FM0 FSK at 512 kbit/s, keeps a table of 256
transponders and queues frame reports to a host over a nibble link. The chip is built in IHP SG13G2
with a core clock of 118 MHz and sits in an 80-lead QFN. One chip serves one lane antenna array of a
free-flow gantry.

What is seen at the ports and registers is specified in the interface specification.

Overview and levels
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - level
     - contents
     - instances
   * - ``rsu_chip``
     - pad ring, clock multiplexers, root clock gates and reset synchronizers, acquisition, array,
       demodulator, transponder table, frame queue, host link and registers, three SRAMs
     - 1, the top
   * - ``rsu_fe``
     - one element front end (mixer, CIC, FIR, coefficient banks) with its snapshot SRAM
     - 4, ``u_fe0`` to ``u_fe3``

``rsu_fe`` is placed and routed once and used four times as a hard macro. Its RTL stays in the top's
file list and is instantiated without parameter overrides. Every ``rsu_fe`` port is registered inside
the block except the clocks, ``test_mode``, ``scan_en``, ``scan_in`` and ``adc_data``, which the
block's first register captures. The ADC-domain controls that must act on all four copies in the same
ADC cycle (run enable, command clear, coefficient strobes) are made once at the top on the ungated
``adc_clk`` trunk. The copies therefore never fall out of step, and every boundary path is one wire
at either level.

.. list-table:: Units
   :header-rows: 1
   :widths: 16 20 64

   * - unit
     - level, clock
     - job
   * - ``fe_mix``
     - rsu_fe, adc
     - input register, fs/4 mixer to 11-bit I and Q
   * - ``fe_cic``
     - rsu_fe, adc
     - fifth-order CIC, R = 8, Hogenauer pruning, 16-bit output
   * - ``fe_fir``
     - rsu_fe, adc
     - symmetric compensating FIR, ``FIR_TAPS`` taps, ``FIR_LANES`` MAC lanes
   * - ``fe_cfg``
     - rsu_fe, adc
     - active and shadow coefficient banks, switched at an output boundary
   * - ``fe_snap``
     - rsu_fe, adc and core
     - snapshot write, write count and its Gray copy, core read port
   * - ``snap_seq``
     - top, core
     - reads the four snapshots, one element sample every three cycles
   * - ``acq``
     - top, core
     - preamble detection over all elements, frequency estimate, NCO load, the CORDIC that also
       serves ``array``
   * - ``array``
     - top, core
     - NCO and derotator, cross-element correlation, angles, weights, combiner
   * - ``demod``
     - top, core
     - FSK chip metrics, symbol timing, FM0 trellis, framing, CRC-16
   * - ``transponder_table``
     - top, core
     - 256 entries in two 256x64 SRAMs
   * - ``frame_q``
     - top, core and host
     - report and reply queue in a two-port 512x32 SRAM, published write pointer with a toggle
       handshake, Gray read pointer
   * - ``host_rx``, ``host_tx``, ``cmd``
     - top, host and core
     - nibble link, command packets, registers, ``irq``
   * - ``clk_rst``, ``fe_ctl``, ``timebase``
     - top
     - test clock multiplexers, root gates, reset synchronizers, front-end run control, tick and
       window counters

Cell count and ``FIR_TAPS``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Logic cells are counted in the flow's synthesized netlists, buffers and ties aside. The figures are
those of the run record Cell count and FIR_TAPS.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - synthesis
     - ``rsu_fe``
     - ``rsu_chip`` alone
     - 4 x ``rsu_fe`` + ``rsu_chip``
   * - first, ``FIR_TAPS`` = 16
     - 12,083
     - 34,147
     - 82,479
   * - ``FIR_TAPS`` = 12, datapath reworked for area
     - 10,463
     - 29,205
     - 71,057

The requirement asks for about 32,000 cells, with the FIR tap count as the sizing parameter. No tap
count from 12 to 24 comes near it, because two FIR lanes remain at 12 taps and the tap count changes
only the delay line and the coefficient banks (16 taps gave 1.4% more front-end area than 12).
``FIR_TAPS`` is therefore 12, the accepted value nearest the target. The chip stays at about
71,000 logic cells, more than twice the requirement's figure, and the design review records the
miss (D9). The multipliers dominate. A 17 x 16 multiplier takes about 1,450 cells in this library in a
trial synthesis of the unit. The datapath rework for area (a squarer in ``acq``, rotating
accumulators in ``array``, a radix-4 Booth multiplier, one CORDIC for ``acq`` and ``array``) took
about 7,400 cells off the four datapath units in trial syntheses of those units, without removing
function.

.. list-table:: Multipliers
   :header-rows: 1
   :widths: 18 18 64

   * - unit
     - multipliers
     - products
   * - ``fe_fir``
     - ``FIR_LANES``, two at 12 taps, in each ``rsu_fe``
     - the MAC lanes, ``FIR_TAPS`` products an output
   * - ``acq``
     - one 13-bit squarer, two 17 x 16
     - The squarer forms I'^2, Q'^2 and (I' + Q')^2 of each element sample in turn. One multiplier
       forms the lag product z as three real products, the other the energy term T p[n-1] p[n] as
       three partial products.
   * - ``array``
     - two 17 x 16
     - One serves the derotator and the other the correlator in training and the combiner in
       combining, each with three real products an element sample.
   * - ``demod``
     - none
     - the matched filters are adders
   * - ``cordic_vector``
     - none
     - shift and add, one in ``acq``, shared with ``array``

Every 17 x 16 multiplier is the radix-4 Booth ``mult_17x16`` with registered operands and a
registered product, so a product is ready two cycles after its operands.

At 12 taps the front end passes up to about 1.5 MHz with less selectivity than at 16, so the model
needs 12 dB per element within the 232 kHz offset of the uplink assumptions, against 9 dB at 16
taps. Even there not every burst is decoded (test cases' description, section Tolerances). Bursts
below 12 dB or between 232 and 361 kHz are decoded as a rule but not guaranteed, and bursts beyond
361 kHz are not acquired.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 18 32

   * - SDC clock
     - source
     - period
     - registers
   * - ``core_clk``
     - pad ``core_clk``
     - 8.474 ns (118 MHz)
     - datapath, control, table, queue write side
   * - ``adc_clk``
     - pad ``adc_clk``
     - 30.517 ns (32.768 MHz)
     - front ends, front-end run control
   * - ``host_clk``
     - pad ``host_clk``
     - 20.0 ns (50 MHz)
     - host receive, queue read side, host transmit
   * - ``host_tx_clk``
     - generated on port ``host_tx_clk`` from ``host_clk``
     - 20.0 ns
     - forwarded clock
   * - ``scan_clk``
     - pad ``core_clk``, mode ``shift`` only
     - 40.0 ns (25 MHz)
     - every register

The three source clocks are mutually asynchronous. Each clock stays within 1% of its nominal
frequency. Decimated rates are clock enables and never divided clocks. The modes are ``func`` and
``shift``. In ``shift`` the pad ``test_mode`` = 1 selects
``core_clk`` into the ADC and host trees, forces the root clock gates on and takes each reset straight
from the pad. The clock gates that synthesis adds to register banks open while ``scan_en`` = 1, so
that every register shifts; in capture (``scan_en`` = 0) each bank keeps its functional enable, as
in the RTL. Scan has four chains, chain k entering on ``host_rx_data[k]`` and leaving on
``host_tx_data[k]``. Chain k holds ``u_fe``\ k and a quarter of the top's registers, with lockup
latches where it changes tree. The chain inputs are ANDed with ``test_mode`` at the top, so in ``func``
the host pads have no path into the front ends' scan flip-flops and case analysis removes those pins
from timing.

Front end
---------

Each front end consumes one ADC sample per gated ``adc_clk`` cycle and writes one complex sample
every eight cycles (4.096 MS/s), which is eight samples a bit and four a chip. Consumed sample n is
counted from the last pad reset or command clear. It enters the mixer with phase n mod 4 and the
decimator with count n mod 8. Output m is formed from consumed samples 8m to 8m + 7, after the
integrators have taken sample 8m + 7.

Number formats
~~~~~~~~~~~~~~

All values are two's complement. Shifts of signed values are arithmetic, so they round toward minus
infinity.

==========================  ==========  ============================================
signal                      bits        note
==========================  ==========  ============================================
ADC sample x                10          captured by the block's first register
mixer output I, Q           11          (x, 0), (0, -x), (-x, 0), (0, x) for phase 0 to 3
CIC integrators 1 to 5      26 26 26    wrap modulo their width
                            24 23
CIC combs 1 to 5            22 21 20    differential delay one output
                            19 19
CIC output                  16          comb 5 shifted right by 3
FIR coefficient             16          Q1.15, ``FIR_HALF`` unique values
FIR pre-adder               17          x[m - k] + x[m - FIR_TAPS + 1 + k]
FIR product                 33          17 x 16
FIR accumulator             38          per channel
front-end output            16 + 16     snapshot word {I, Q}
==========================  ==========  ============================================

CIC widths after Hogenauer pruning
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input has B_in = 11 bits. With N = 5, R = 8 and M = 1 the full-precision width is
B_max = B_in + N log2(RM) = 26 bits, and the output keeps B_out = 16, so
B_2N+1 = B_max - B_out = 10 LSBs are discarded at the output. Following Hogenauer (An Economical Class
of Digital Filters for Decimation and Interpolation, section on register growth and pruning), stage j
may discard

.. code-block:: text

   B_j = floor( B_2N+1 - log2 F_j - (1/2) log2(2N) ) = floor( 8.34 - log2 F_j )

LSBs, where F_j is the root sum of squares of the impulse response from stage j to the output. This
keeps the noise of each of the 2N pruned stages at or below 1/(2N) of that of the output truncation.
For an integrator j the response is that of (1 + z^-1 + ... + z^-7)^(N-j+1) (1 - z^-8)^(j-1). For
comb j it is the binomial row of order 2N + 1 - j at the output rate, so
F_j^2 = C(2(2N+1-j), 2N+1-j). A negative B_j is taken as zero.

=====  ===========  ========  ==========  ====  ===========
j      stage        F_j       log2 F_j    B_j   width
=====  ===========  ========  ==========  ====  ===========
1      integrator   7,628.8   12.90       0     26
2      integrator   1,018.3   9.99        0     26
3      integrator   230.2     7.85        0     26
4      integrator   66.0      6.05        2     24
5      integrator   23.7      4.56        3     23
6      comb         15.9      3.99        4     22
7      comb         8.4       3.06        5     21
8      comb         4.5       2.16        6     20
9      comb         2.4       1.29        7     19
10     comb         1.4       0.50        7     19
11     output       1         0           10    16
=====  ===========  ========  ==========  ====  ===========

Every register keeps its MSB at weight 2^25, so each stage takes its predecessor's value shifted right
by the difference of their discarded LSBs before it adds. The integrators wrap, which the combs undo.
The dual-stage decimator of Latha, Sharmila and Vanathi (Implementation of Dual Stage Multi-rate
Filter, section III.B) uses the same structure with truncation at each integrator.

The DC gain of the CIC is (RM)^N = 2^15 and 10 bits are discarded, so the gain to the 16-bit output is
32. A full-scale IF tone of amplitude 512 gives I and Q of amplitude 256 at DC and 8,192 at the
output, which leaves 12 dB of headroom for noise and interferers. The image at fs/2 lies on a CIC
null.

FIR
~~~

The FIR is symmetric with h[k] = h[FIR_TAPS - 1 - k] and runs at the output rate without decimation.
For each channel

.. code-block:: text

   acc = sum over k = 0 to FIR_HALF - 1 of h[k] (x[m - k] + x[m - FIR_TAPS + 1 + k])

   y[m] = saturate16( (acc + 2^14) >> 15 )

so the result is rounded half up and saturated to -32,768 and 32,767. At most 12 products of 33 bits
are summed, which needs 37 bits, and the accumulator has 38.

A MAC lane is one two-stage 17 x 16 multiplier with the pre-adder ahead of it. It performs one
multiply per ADC cycle, so eight per output. I and Q share the lanes, so an output needs
2 x ``FIR_HALF`` = ``FIR_TAPS`` multiplies and ``FIR_LANES`` = ceil(``FIR_TAPS`` / 8). Lane l
performs multiplies 8l to 8l + 7, the first ``FIR_HALF`` on I and the rest on Q. The output rate is
one sample per eight ADC cycles for every accepted tap count.

==========  ==========  ======================  =====  ================
FIR_TAPS    FIR_HALF    multiplies per output   lanes  slots used
==========  ==========  ======================  =====  ================
12          6           12                      2      12 of 16
14          7           14                      2      14 of 16
16          8           16                      2      16 of 16
18          9           18                      3      18 of 24
20          10          20                      3      20 of 24
22          11          22                      3      22 of 24
24          12          24                      3      24 of 24
==========  ==========  ======================  =====  ================

The default coefficients compensate the CIC droop by a least-squares design over the signal band. They
are generated into ``rtl/fe_coef_pkg.sv`` by ``model/gen_coef.py`` for each tap count, as the
corrector filter of the hearing-aid decimator (Design and VLSI Implementation of a Decimation Filter
for Hearing Aid Applications, section 5.3). A commit copies the shadow bank to the active bank at the
next output boundary, so one output never mixes the two banks. Commits that arrive before the switch
are counted, up to three, and each counted commit switches at its own boundary and is acknowledged
once.

Snapshot
~~~~~~~~

Each output is written to the snapshot SRAM at address ``wcount[8:0]``, where ``wcount`` is a 10-bit
count of samples written. ``wcount`` and its Gray copy take the pad reset only. The Gray copy is
registered on the ungated ``adc_clk`` trunk and advances one ADC cycle after the write that it covers,
so the core never reads a word whose write is still in flight. The first ``FE_INVALID`` =
5 + ``FIR_TAPS`` outputs after each start of the front end and after each command clear are not
written, because they depend on samples from before the start (five for the CIC combs and
``FIR_TAPS`` for the FIR delay line). After a pad reset or a command clear the filter result register
also loads three times before output 0, and those loads are dropped as well. Every written sample is
therefore valid.

Front-end latency and drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The front end is a registered pipeline that advances on gated ADC cycles only. The mixer output, each
integrator and the decimator output register add one cycle each. On the edge that ends a cycle with
decimation count 5, all five combs run and the decimator output register, which is FIR tap 0, loads.
The FIR takes eight operand slots and a two-stage multiplier, its result register loads 11 cycles
after the decimator output, the snapshot write follows one cycle later and the Gray count one cycle
after the write. In all, the newest sample of an output is written 19 ADC cycles after it was on the
``adc_data`` pins and shows in the Gray count after 20 (measured in simulation of the front end).

After a command clear, if edge A is the first edge that samples ``fe_clear`` low, the sample on the
pins at edge A is consumed sample 0. The filter result register loads three times before output 0,
so those loads and outputs 0 to ``FE_INVALID`` - 1 are dropped, and the first written sample is stored
at edge A + 8 ``FE_INVALID`` + 26 (A + 162 at 12 taps). The same holds for the first start after a
pad reset. A rise of ``fe_run`` does not reset the mixer phase, the decimation
count or the filters. They resume where the gate stopped them, and the stop turns the baseband of all
four elements by the same multiple of 90 degrees, which changes no angle.

The sample at the centre of an output's impulse response is 17.5 + 4 (``FIR_TAPS`` - 1) samples older
than its newest sample (the CIC response spans 36 samples). It reaches the Gray count 81.5 ADC cycles
after the pins at 12 taps and 129.5 at 24. The run enable is held for a drain of 160 ADC cycles
(4.9 us) after its last cause falls, so that a preamble that was on the pins before the window fell
is declared while the search still runs. The declaration follows the Gray count by 28 core cycles
(about 8 ADC cycles, see the acquisition budget) and the window synchronizer gives about 3 cycles
back, so at 24 taps the drain must be at least 129.5 + 8 - 3 = 134.5 cycles. This leaves 25.5 cycles
at 24 taps and 73.5 at 12.

The samples consumed during the drain are written and searched as well, and one of them can complete
the K-th coherent block. The run enable therefore falls only after the search has confirmed that it
stopped without a declaration:

1. When the drain count is zero and no cause is present, ``fe_ctl`` raises ``stop_request``.
2. Once ``snap_seq`` sees the request after its synchronizer, the search starts no new sample. When
   the samples in flight have passed through ``acq`` (32 cycles after the last one started), the
   search restarts at the write count in every cycle. ``search_en`` = 0 acts the same way.
3. The first of these restarts that reaches ``acq`` without a declaration sets ``search_stopped``.
4. ``fe_ctl`` clears ``fe_run`` on the first ADC edge at which it sees ``search_stopped`` after its
   synchronizer.

A declaration before step 3 raises frame busy instead, and the frame holds the front ends on until it
ends. A preamble completed by a drain sample is thus either declared while the front ends run or not
declared at all, and every declared frame is decoded from an unbroken stream. ``fe_run`` falls 4 to
13 ADC cycles after the drain count reaches zero (measured in a simulation of the chip), the longer
stops being those that wait for a sample in flight.

``stop_request`` stays high while the front ends are stopped, so the search takes no sample written
between the confirmation and the last gated edge. It falls on the edge at which a cause raises the
run enable again, which also withdraws a stop that was not yet confirmed, and the search then starts
at the write count. ``fe_ctl`` raises a new request only while ``search_stopped`` is low. Each of the
two signals leaves a flip-flop of its own for a two-stage synchronizer in the other domain, and both
take the pad reset only.

Core datapath
-------------

The core datapath runs on the gated datapath clock. ``snap_seq`` presents one element sample every
three cycles, elements 0 to 3 in turn at one address, so one time sample takes 12 cycles and every
complex product shares one pipelined multiplier over its three cycles.

snap_seq
~~~~~~~~

``snap_seq`` has three states. While searching, it reads each new time sample of all four elements
as soon as the last of the four synchronized write counts shows it. When ``acq`` declares a preamble,
it replays from the first sample of the first coherent block, twice (training, then combining), at
the full rate. When pass 2 reaches the write count (catch-up) it follows the write count until the
frame ends. The read count is the number of the next time sample to read. A backlog above 448
samples aborts the frame, which leaves 64 samples between the oldest sample in use and the one that
the writer is overwriting. The first sample of pass 1 is read at once. The second waits until the NCO
holds the new increment, because only the first replayed sample has a phase (0) that does not depend
on the frequency. A search restart sets the read count to the decoded write count of element 0 and
drops the reads in flight.

acq
~~~

``acq`` estimates the frequency from the squared signal at lag 1. For an element sample x (16-bit I
and Q) it forms x' = x >> 2 (14 bits), the square y and the power p, both rounded half up, and the
lag products z and q:

.. code-block:: text

   y = x'^2 = ( (I'^2 - Q'^2 + 2^7) >> 8, (2 I' Q' + 2^7) >> 8 ), each saturated to 16 bits

   p = (I'^2 + Q'^2 + 2^7) >> 8, saturated to 32,767

   z[n] = y[n] conj(y[n-1]),   q[n] = p[n] p[n-1]

An FSK tone at plus or minus 1.024 MHz turns by plus or minus 90 degrees a sample, so its square
turns by 180 degrees a sample for both tones. With a carrier offset w (radians a sample) every z
points at -e^(j2w) whatever the bit pattern, and the sum Z of z over elements and samples gives
w = arg(-Z) / 2. The estimator's range is plus or minus 1.024 MHz, and the block test below accepts
offsets within 361 kHz.

This holds for unfiltered samples. The front end smooths every chip transition, and the products
that span a transition then pull the estimate toward zero by an amount that depends on the
decimation phase. The model's error against the true offset is listed in the test cases'
description, section Tolerances. At 12 dB and above the residual offset turns a chip by less than
50 degrees and decoding holds, but the reported frequency is a coarse figure.

A lag-8 estimator cancels on runs of FM0 ones. With chips of four samples a run of one tone lasts
eight samples, and a window of eight samples that starts k samples into such a run
turns by k x 180 degrees, so the odd offsets cancel the even ones. A plain lag of 2 keeps the
modulation in every window that straddles a chip transition, and the front end spreads each
transition over about two samples. On alternating chips half of the lag-2 windows then straddle a
transition and cancel the rest. The squared signal at lag 1 loses only the sample pair that spans a
smoothed transition, at most one pair in four, so three quarters of the sum keep their sign for any
bit pattern.

Detection works on blocks of 16 time samples aligned to the write count at which the search
started. For block b, Zb is the sum of z, Eb the sum of q, Wb the sum of the turn terms w and Pb
the sum of p over the block and all four elements. The block is coherent when

.. code-block:: text

   16 |Zb| >= T Eb  and  T Eb >= 256 T  and  Eb > 0  and  |Im Zb| <= -2 Re Zb  and  Re Zb < 0
   and  2 |Wb + Wb-1| <= Pb + Pb-1,
   with |Zb| taken as max(|re|, |im|) + (min(|re|, |im|) >> 1)

where T is ``DET.threshold`` (default 8), and Wb-1 and Pb-1 belong to the block before, which counts
as zero for the first block of a search. The preamble is declared after K consecutive coherent
blocks, K being ``DET.blocks`` (default 8, 128 samples or 16 bits). The lag register is cleared when
the search starts, so z, q and w of the first sample are zero. Since the components of y are at
least -2^15, a component of z reaches 2^31 (y and its predecessor both at (-32768, -32768)), so Zb
needs 39 bits, T Eb 46 bits and Zacc, the sum of the K block values of Z, 42 bits. Wb and Pb need
22 and 21 bits.

The turn term of a sample is w = p when x' has turned by one to three eighths of a turn since the
element's previous sample, w = -p when it has turned by five to seven, and w = 0 otherwise or when
the previous sample's p is 0. The eighth of a turn (octant, 0 to 7) of x' is twice its quadrant
(0 to 3, from the signs of I' and Q'), plus 1 in the upper half of the quadrant, where |Q'| >= |I'|
in quadrants 0 and 2 and |I'| >= |Q'| in quadrants 1 and 3.

The conditions on Re Zb and Im Zb put -Zb within 63.4 degrees of the positive real axis, which is
the turn of a preamble within 361 kHz of the carrier. A steady tone squares to a steady turn, so all
its lag products point one way and it meets the first condition at any T and any level. The sector
turns away every tone whose square turns by more than 63.4 degrees from half a turn a sample, for
example a tone at the IF + 2.6 MHz, which the front end folds to -1.5 MHz and whose square points at
about 97 degrees.

A tone within about 361 kHz of either FSK tone, in band or folded into it by the front end, squares
like a preamble and lies inside the sector. The last condition turns it away. Such a tone turns x'
the same way by about a quarter turn every sample, so |Wb + Wb-1| comes close to Pb + Pb-1. Within
361 kHz of the carrier both FSK tones turn x' by 1.3 to 2.7 eighths of a turn a sample, one forward
and one backward, and the preamble's chips (FM0 of 1, 0, 1, 0) hold each tone for exactly half of
every 32 samples. A single block of 16 samples can hold 12 samples of one tone and 4 of the other,
so the condition takes the block and the one before. The first block of a burst holds its leading run
of one tone and is often turned away, so that the K blocks then start one block later. With the
front end's smoothing and noise, the ratio |Wb + Wb-1| / (Pb + Pb-1) is at most 0.35 in the model within a preamble after its first block (5 to 30 dB, offsets up to
361 kHz, noise of 8 and 42 LSB at the ADC, 12 and 24 taps), against the limit of 0.5. Over 8 LSB of
noise, steady tones from the IF - 8 MHz to the IF + 8 MHz in 50 kHz steps, at 30 to 511 LSB and
4 ms each, are never declared at 12 or 24 taps. No block of a tone that the front end puts within
361 kHz of an FSK tone in band passes the test, and at most 2.8% of the blocks of any other tone do,
never eight in a row.

The energy floor keeps the rounding of y and p out of the test. Where a block's Eb is below 256, an
average q below 4 over its 64 products, most y and p are 0, 1 or 2, a single product already
satisfies the first condition and independent noise is declared. With the floor, the sector and the
turn balance, independent noise with a standard deviation of 2 to 100 LSB at the ADC passes the
test at the default T in at most 0.2% of blocks in the model, and in at most 1.2% at a T of 6. Noise
that is the same on all four elements looks like a source on the boresight and passes in at most
6.2% and 10.8% of blocks. None of these is declared in 125 ms at any of 15 levels. A burst at 5 dB
over 8 LSB of noise (an IF amplitude of 10 LSB at the ADC) is decoded nearly as often as over 16 or
42 LSB (test cases' description, section Tolerances). A T of 0 removes the floor with the threshold.
``model/noise_floor.py`` measures these rates, and ``model/turn_balance.py`` the ratios of the turn
balance on preambles and tones.

At the declaration the vectoring CORDIC takes Zacc and gives theta = 2w, the angle of -Zacc, as a
16-bit binary angle (65,536 is one turn). The frequency word is f = theta >> 1 (62.5 Hz an LSB,
positive above nominal) and the NCO increment is -f. The time stamp is taken at the declaration. The
search restarts at the current write count after a frame ends or is aborted, when the front ends
start, after a datapath clear and, once its samples in flight are done, in every cycle with
``search_en`` = 0 and in every cycle of a front-end stop.

The CORDIC halves both 42-bit inputs one bit a cycle until each fits 20 bits, turns a vector in the
left half-plane by half a turn, then runs 16 iterations at one a cycle. With n halvings (0 to 22) it
takes 18 + n cycles from start to angle. ``array`` uses the same CORDIC for its three angles after
training, when the frequency is known, so the two never meet. The CORDIC is not on the acquisition
path (see Acquisition budget).

array
~~~~~

The NCO phase has 16 bits. It starts at 0 on the first replayed sample and advances by the increment
once per time sample, so the phase of sample n is -f n. Derotation uses cosine and sine of 32,767
amplitude at the 10-bit index (phase + 32) >> 6, and

.. code-block:: text

   d = (x e^(j phase) + 2^14) >> 15   on each component, saturated to plus and minus 32,767

Pass 1 (training) replays the K blocks and accumulates R_e0 = sum of d_e conj(d_0) for e = 0 to 3.
The angles are arg(R_e0) for e = 1 to 3 as 16-bit binary angles, from the CORDIC in ``acq``. The level
is the real part of R_00 shifted right by 18, saturated to 65,535. The weights are w_e = conj(R_e0)
with one common right shift, the smallest that fits every component in 16 bits. Pass 2 (combining)
replays from the same first sample and gives c[n] = saturate16( (sum of w_e d_e[n]) >> 17 ) to
``demod``. The four correlation sums (40 bits) sit in a bank that turns by one entry after every
element sample, so the adder only ever meets entry 0 and the bank is back in place after each time
sample. The derotator and the correlator, which is also the combiner, each take the three real
products of an element sample in turn on their own two-stage multiplier.

demod
~~~~~

The chip metric uses matched filters of four samples for tone A (+1.024 MHz) and tone B
(-1.024 MHz). They start at the first sample of pass 2, with c[n] = 0 before it.
Because the tones are a quarter of the sample rate the filters are adders:

.. code-block:: text

   MA[n] = sum over i = 0 to 3 of c[n-i] e^(-j pi (n-i) / 2),   MB[n] with e^(+j pi (n-i) / 2)

   d[n] = |MA[n]| - |MB[n]|, with the magnitude approximation of ``acq``

A positive d means tone A and chip level +1. Symbol timing takes the phase n mod 4 with the largest
sum of ``|d|`` over the first 64 samples of pass 2 (the lowest phase on a tie), and the chips are d at
that phase. Bit pairing counts the sign changes between chips 16 and 32 at even and odd chip
boundaries, and bits start at the parity with more changes (even on a tie), because every FM0 bit
starts with a transition.

The FM0 trellis has two states, the level s of the last chip. From state s, bit 1 sends chips
(-s, -s) and ends in -s, and bit 0 sends (-s, s) and ends in s. The branch value of a chip is
b = d >> 6 clipped to plus or minus 255. For a bit with chip values b1 and b2, each state s takes

.. code-block:: text

   one = M[-s] + s b1,   zero = M[s] - s b1

   M'[s] = max(one, zero) + s b2, bit 1 when one >= zero

and then both new metrics are reduced by the smaller of them. After this normalization the metrics
are 0 and 2 abs(b2) <= 510, and the values before it lie within -510 and 1,020, so the 12-bit metrics
never saturate and the add-compare-select is one cycle. Because the branch values are linear in the
chips, both states choose the same predecessor except on a tie. Survivors are kept by register
exchange over 16 bits, which fixes the decoding delay at 16 bits, and the rest of a frame is taken
from the better survivor once the frame length is known.
Before the frame length is known, each decided bit is the oldest bit of the survivor with the larger
metric (state +1 on a tie).

Decoding starts with the first chip of pass 2, chip j being d at sample 4j plus the chosen phase.
Because the phase is known only after sample 63, the branch values of the first 64 samples are held
in four banks of 16, one for each phase. Chips 16 to 31 then go into the bank of the phase that
differs from the chosen one in its lowest bit, and chip 32 into a register of its own, so 65 values
of 9 bits (585 flip-flops) are held. Once chip 32 has given the pairing, the held chips 0 to 32 enter
the trellis at one a cycle, and from chip 33 on each chip enters as it is formed. The replay takes
33 cycles and chip 33 is formed at least 48 cycles after chip 32, since time samples are at least
12 cycles apart. The first bit starts at chip 0, or at chip 1 when bits start at odd chips, in
which case chip 0 ends a bit that began before pass 2 and is not decoded. Decoded bits are counted
from the first bit.

Frame format and CRC
~~~~~~~~~~~~~~~~~~~~

===============  ===========  =======================================================
field            bits         content
===============  ===========  =======================================================
preamble         32           1010..., first bit 1
flag             8            0x7E
length L         8            payload bytes, 4 to 64
payload          8L           bytes 0 to 3 are the transponder ID, little-endian
CRC              16           CRC-16/X-25 over length and payload, low byte first
===============  ===========  =======================================================

Bytes go LSB first on air and there is no bit stuffing. CRC-16/X-25 uses the reflected polynomial
0x1021, initial value 0xFFFF and final XOR 0xFFFF (check value 0x906E for the ASCII string
``123456789``). The flag is matched on the last eight decoded bits, so it needs eight decoded bits
of pass 2 (the window starts at all ones). The flag must end within 96 decoded bits of the start of
pass 2, and L outside 4 to 64 aborts the frame. A frame holds at most 8 + 8 + 512 + 16 = 544 bits after the preamble, flag
included. It ends exactly 8 + 8 L + 16 bits after its flag, so the length check also enforces this
bound. The longest burst is 576 bits or 1.125 ms.

Acquisition budget
------------------

The requirement allows 48 core cycles from the last preamble sample written to the first derotated
sample at the combiner. In ``array`` the combiner is the correlator's multiplier and input register,
which in pass 1 take the derotated samples for training, so the path ends when the first replayed
sample of element 0 reaches that register. The first combined output follows pass 1 (see Replay
rate and snapshot depth), and the design review records this reading of the requirement (D12). The path starts when the Gray write count of the last sample of the K-th
coherent block changes at the ``rsu_fe`` port. The cycles below were measured in a simulation of the
datapath RTL at K = 8, with cycle 0 the first cycle in which the decoded write counts of all four
elements show that sample.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - step
     - cycles
     - ends at
     - content
   * - pointer crossing
     - 3
     - 0
     - first core edge after the change (first synchronizer stage), second stage, Gray decode
       register
   * - element reads
     - 14
     - 14
     - compare with the read count and read enable of element 0 at the port (1), elements 1 to 3
       three cycles apart (9), ``rsu_fe`` read latency (3), sample register in ``snap_seq`` (1)
   * - decision
     - 11
     - 25
     - squares, y and p, lag and energy products on the shared multipliers, block sums (9), coherence
       test and declaration register (2)
   * - replay start
     - 2
     - 27
     - state change, read enable of element 0 of the first coherent block
   * - replay read
     - 4
     - 31
     - ``rsu_fe`` read latency (3), sample register (1)
   * - derotator
     - 6
     - 37
     - input register, three real products in turn on the two-stage multiplier, round and saturate,
       register at the correlator and combiner input
   * - total
     - 40
     - 
     - 8 cycles of margin against 48

The first replayed sample is derotated at phase 0, which needs no frequency, so the CORDIC runs beside
this path. In the same simulation it took 28 cycles from the declaration, the NCO held the increment
8 cycles later, and the second replayed sample was read at cycle 62 instead of 39. This costs up to
about 35 cycles once a frame and none on the 48-cycle path. Two iterations a cycle, as first planned,
did not fit the 8.474 ns period at the slow corner in a trial synthesis of the unit (about 11.7 ns),
and one iteration a cycle on the path would take 16 cycles more.

An immediate assertion in ``snap_seq`` checks the core-side part in every simulation. At the first
derotated sample it fails if the decoded write counts of all four elements already showed the last
sample of the K-th block 45 cycles earlier. It therefore allows 44 cycles from the decoded count, or
45 from the synchronizer output, and leaves 3 for the crossing. The design takes 37. The crossing is
counted from the first core edge after the change, so the change itself falls less than a cycle
earlier and the whole path takes at most 40 cycles, or 41 when the first synchronizer stage resolves
late.

Replay rate and snapshot depth
------------------------------

A time sample arrives every 8 ADC cycles (244.1 ns, 28.8 core cycles). Replay reads one every
12 core cycles (101.7 ns, 9.833 MS/s), which is 2.40 times real time, and closes on the write count at
5.737 MS/s. Pass 2 starts when training has ended. Between the declaration and that point come the
16 K reads of pass 1, the wait for the NCO before the second of them, and the level, the three angles
and the weight shift that follow the last. The rows below take the burst's first coherent block as the
replay start. The time to pass 2 at K = 8 was measured in the simulation of the datapath RTL named
under Acquisition budget. The K = 15 column adds 112 samples of pass 1 to it (hand estimate).

=====================================  ===============  ===============
figure                                 K = 8            K = 15
=====================================  ===============  ===============
samples in the K blocks                128              240
declaration to pass 2                  14.8 us          26.2 us
samples written meanwhile              61               107
backlog when pass 2 starts             190              349
pass 2 to catch-up                     33.1 us          60.8 us
declaration to catch-up                47.9 us          87.0 us
declaration to catch-up, bit periods   25               45
margin to the overrun limit (448)      258              99
margin to the snapshot depth (512)     322              163
=====================================  ===============  ===============

The backlog includes the 1.5 samples written during acquisition. The chip bench measures the rate as
``replay_cycles / (4 x replay_samples)`` from the reports (3.0 cycles an element sample by
construction).

When the K blocks that declared a burst lie in its preamble, its frame ends after catch-up. The
shortest frame (L = 4) then ends at least 512 + 16 K samples after the replay start, which is 752 at
K = 15 against fewer than 600 to catch-up. A frame whose flag is found in noise early in pass 2 can
end first, and its report then gives the replay figures up to its end (interface specification,
Frame reports).

Tables and queue
----------------

The transponder table has 256 entries, each a key word in ``u_table_key`` and a data word in
``u_table_data`` at the entry's index. The word formats are those returned by ``READ_TABLE`` in the
interface specification. A CRC-good frame is looked up by its ID at
h = ID[7:0] ^ ID[15:8] ^ ID[23:16] ^ ID[31:24] and probed at (h + i) mod 256 for i = 0 to 7. A valid
entry with the same ID is updated (count + 1, saturating at 255, time and data), an invalid entry is
taken (count 1), and any other entry moves the probe on. After eight probes the frame is counted as
table full and the table is unchanged. A frame update with all its probes is one atomic operation,
and host reads and clears wait for it. A probe takes four control cycles (address, SRAM read, key
register, ID compare), because the key memory's read data arrive too late in the cycle for the
compare, so an update takes at most 32 cycles and ends with one write.

``frame_q`` holds frame reports and command replies as packets of 32-bit words in a two-port 512x32
SRAM, written on the control clock and read on the host clock. The writer fills a packet at a private
pointer and commits it when the whole packet is written, so the reader never sees part of a packet.
A datapath clear or an aborted frame returns the private pointer to the committed one. Packets are
written one at a time. A report that would not find 22 free words at its start is dropped whole, and a
reply waits for room.

The committed pointer reaches the host side through a handshake, and the read pointer comes back as a
Gray count.

.. list-table:: frame_q crossings
   :header-rows: 1
   :widths: 22 18 60

   * - signal
     - direction
     - crossing
   * - ``publish_pointer`` (10 bits)
     - core to host
     - binary write pointer, loaded from the committed pointer and then held stable until the
       handshake returns. ``host_tx`` takes it into its own register when it sees the toggle, so it
       needs no synchronizer.
   * - ``publish_toggle``
     - core to host
     - inverted with each new ``publish_pointer``, two-stage synchronizer in ``host_tx``
   * - ``publish_ack_toggle``
     - host to core
     - copies the synchronized toggle once the pointer is taken, two-stage synchronizer in
       ``frame_q``. The next pointer is published only after it matches.
   * - ``read_gray`` (10 bits)
     - host to core
     - Gray code of the read pointer, registered in ``host_tx``, one two-stage synchronizer a bit and
       a decoder in ``frame_q``. A link reset steps the read pointer one word a cycle, so the Gray
       value changes one bit at a time.

Clock gating and enables
------------------------

The idle limit puts gates at the roots of the front-end and datapath trees and of the control tree.
Every root gate is an ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper with its test enable on
``test_mode``. Synthesis adds an ``sg13g2_slgcp_1`` to every bank of eight or more registers with one
enable; the test enable of those gates is ``scan_en``, so that a bank shifts in ``shift`` and keeps
its enable in capture. With ``test_mode`` on those gates, the banks would load on every capture edge
where the RTL holds them, and the gate-level bench would differ from the RTL in test mode.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - gate
     - clock, place
     - enable
   * - front end
     - ``adc_clk``, inside each ``rsu_fe``
     - registered ``fe_run``. ``fe_run`` is made once at the top on the ungated trunk from the
       synchronized window, a frame in progress and a pending coefficient or clear request, and is
       held for the 160-cycle drain after the last of them falls and until the search confirms the
       stop
   * - datapath
     - ``core_clk``, top
     - synchronized window, or ``fe_run`` synchronized to the core (so the front ends and their drain
       keep it on), or ``dp_busy`` (a written sample unread, a replay pending, a frame in progress
       until its report and table update are written), or a datapath clear
   * - control
     - ``core_clk``, top
     - a received command until its reply is written, a link-reset notice, a report or reply being
       written, a table operation
   * - fine gates
     - all trees
     - inserted by the synthesis script on banks of eight or more flip-flops that share a load
       enable

With the window closed and no frame or command in flight only the trunks, the synchronizers, the
front-end run control, the host receiver and the tick counter toggle. The control gate and its enable
logic are part of the idle figure. Idle power is the standard-cell power of the sustained workload's
idle window and must stay within 15% of the standard-cell power of its full-load window. Pads and SRAM
macros are outside both figures.

The full-load window is one burst period of the sustained workload, from the first ADC sample of its
second burst to the first sample of its third (10,496 ADC cycles, 320.3 us). The bursts follow one
another at the minimum gap, so each period passes once through search, acquisition, replay,
catch-up, following, report and table update. The second burst is taken because the first follows the
start of the front ends, and its 12 payload bytes lie nearest the workload's mean of 11.75. The idle
window is the 40 us after the uplink window has closed and the last report and register reply have
been taken, about 1,300 ADC and 4,700 core cycles of steady state. Both windows are simulated at gate
level on the final netlists and timed with the sign-off's typical parasitics
(``flow/checks/idle_power.py``). On rsu_chip route 3 a window of two bursts, the shortest burst and
the whole 3.79 ms load window gave full load within 0.7% of the one-burst figure.

Resets
------

The pad ``rst_n`` asserts every domain asynchronously and is released by a two-stage synchronizer in
each domain. A ``RESET`` command resets one domain alone and clears its function state only. Write
counts, Gray pointers, queue pointers and handshake registers take the pad reset alone, which keeps
every Gray value from jumping. After a command reset the reading side moves to the synchronized write
count, and no sample or word is seen twice.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - reset
     - clears
     - keeps
     - other domains see
   * - ADC (``RESET`` 0x01)
     - ``fe_clear`` for 16 ADC cycles with ``fe_run`` held on: mixer phase, CIC, FIR data, decimation
       and invalid counters of all four front ends. The next ``FE_INVALID`` outputs are not written.
     - both coefficient banks, write counts, Gray counts
     - the core sees the write counts pause. After the clear the datapath is cleared as by a
       datapath reset, so the search restarts at the current write count and a frame in progress is
       dropped. The reply follows.
   * - datapath (``RESET`` 0x02)
     - ``dp_clear`` for 16 core cycles: ``snap_seq``, ``acq``, ``array`` and ``demod`` state. The
       read count moves to the synchronized write count.
     - registers, table, counters, queue
     - a frame whose demodulation has not ended before the clear starts is dropped with its report
       rolled back and not counted. Once the demodulator has ended a frame, its report, count and
       table update stand (interface specification, section Resets). ``frame_busy`` falls, so the
       front ends drain and stop if nothing else holds them.
   * - host link (``RESET`` 0x04)
     - ``host_rx`` and ``host_tx`` state for exactly 32 ``host_clk`` cycles, counted outside that
       reset
     - queue write side, registers, ``irq``
     - ``host_tx`` moves its read pointer to the published write pointer one word a cycle, so every
       packet not yet sent is discarded. The core sees the read pointer advance. The reply is queued
       when the reset has ended, behind a report that is being written.

No port accepts a transfer while the logic behind it is in reset. The cycles at which each port
resumes are given in the interface specification, section Resets.

Uplink burst assumptions
------------------------

The burst format is modelled on GB/T 20851 (electronic toll collection, dedicated short range
communication). The figures below are assumptions of this specification and are not cited from the
standard by section.

==================================  ===================================================
item                                assumption
==================================  ===================================================
modulation                          continuous-phase 2-FSK, tones at plus and minus
                                    1.024 MHz about the carrier
coding and rate                     FM0, 512 kbit/s, 1,024 kchip/s
samples at 4.096 MS/s               4 a chip, 8 a bit, tones at plus and minus 90
                                    degrees a sample
preamble                            32 bits 1010..., first bit 1
frame                               flag 0x7E, length, payload, CRC-16/X-25, no stuffing
carrier tolerance                   plus and minus 40 ppm at 5.8 GHz, 232 kHz
offset range of the estimator       plus and minus 1.024 MHz
offsets accepted by acquisition     plus and minus 361 kHz
==================================  ===================================================

With the default ``DET`` the reference model decodes nearly every burst from 12 dB SNR per element
in the 4.096 MHz band (from 9 dB with a threshold of 6), and it needs a gap of 256 ADC cycles
(7.8 us) between bursts. These operating figures, taken at noise levels of 8, 16 and 42 LSB at the
ADC, and the tolerances that the benches apply are listed in the test cases' description, section
Tolerances.

Floorplan
---------

Die and core size
~~~~~~~~~~~~~~~~~

The die is square and is fixed at RTL freeze so that the standard cells of all levels and the seven
SRAMs fill 53% of the core, counted flat by the project's utilization script. RTL freeze is declared
with the outline below. It is derived from the routed trial on a die of 2,800 um (run record rsu_chip
route 1), where the script counted every level's cells after clock trees, repair and ECO.

==========================================  =====================  =================
item                                        size, um               area, um^2
==========================================  =====================  =================
2P 512x32 SRAM (snapshots, queue)           685.49 x 219.77        150,650 each
1P 256x64 SRAM (table)                      784.48 x 118.78        93,181 each
five 2P and two 1P SRAMs                                           939,612
standard cells of all levels, routed                               1,498,058
cells and SRAMs                                                    2,437,670
trial core                                  2,089.44 x 2,086.56    4,359,742
flat utilization of the trial core                                 55.91%
core at 53%                                                        4,599,377
frozen die, core + 2 x (140 + 180 + 35)     2,860 x 2,860          8,179,600
frozen core, on the site and row grid       2,149.44 x 2,147.04    4,614,934
flat utilization of the frozen core                                52.8%
==========================================  =====================  =================

The core's corners sit on the 0.48 um site grid in x and the 3.78 um row grid in y, so a die of
2,855 um would give 53.04% and 2,860 um is the nearest whole step under 53%. The figure of 52.8%
holds the trial's cells; the tree and repair of a run on the frozen die change it a little, and that
run is still to come. The plan's 2,570 um die (core 1,860 um) was sized for 32,000 cells of about
27.9 um^2 and is left behind with the cell count. The sign-off figure of each level counts its own
box and is reported beside the flat figure.

The target is a whole percent, so the script passes a flat figure that rounds to at most 53% (under
53.50%). A figure under 52.50% is reported and passes, since the die is frozen and a later
saving in cells, such as the shallower clock trees of release 1.2, leaves the die as it is.

Around the core, from the die edge inward, lie the seal ring (70 um), the bond pads (70 um), the I/O
row (180 um, pad cells 80 um wide) and a 35 um gap that holds the core ring. On the trial die each I/O
row is 2,160 um long between the 180 um corner cells and holds 20 pads at a pitch of 106 um, so
560 um of every row is filler. On the frozen die each row is 2,220 um long. Core coordinates below have their origin at the core's south-west
corner, 355.2 um inside the die corner in x and 355.32 um in y.

rsu_fe
~~~~~~

``rsu_fe`` is 760 x 730 um with its core box 4.8 um inside the side edges and 3.78 um (one row)
inside the bottom, up to 721.98 um. Its SRAM sits flush with the top of the core box, R0, at
(37.52, 502.21) in block coordinates with about 37.5 um on each side. All SRAM pins are on its south
edge and face the logic rows below. The 40 um halo under the macro leaves logic rows of 750 x 458 um,
and the strips beside the macro are too narrow for useful logic, so they stay empty. The cells fill the
rows to 53.1% (run record rsu_fe placement 2). At the plan's 580 um height they filled them to 85%,
which left no room for the clock tree and hold repair (run record rsu_fe placement 1). The ADC data
pins are on the block's west edge. The core-domain interface, both clock pins, the resets and scan
are on its east edge, low, beside the logic rows and below the macro's halo.

Placement
~~~~~~~~~

The places below are those of the trial floorplan, in core coordinates, as the floorplan script set
them in the run record rsu_chip placement 2.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - object
     - origin (core um), orientation
     - reason
   * - ``u_fe1``
     - (0, 0), R0
     - south-west of the 2 x 2 block, beside the west pads of ``adc1_data``
   * - ``u_fe0``
     - (859.68, 0), MY
     - south-east of the block, ADC pins facing the east strip
   * - ``u_fe3``
     - (0, 789.6), R0
     - north-west, beside the west ADC pads
   * - ``u_fe2``
     - (859.68, 789.6), MY
     - north-east
   * - central channel
     - x 760 to 859.68, y 0 to 1,519.6
     - all four core interfaces and clock pins, one short trunk each for ``adc_clk`` and
       ``core_clk``
   * - ``u_table_key``
     - (0, 1,967.70), R0
     - north-west corner, pins facing down
   * - ``u_table_data``
     - (0, 1,708.98), MX
     - below the key SRAM, pins facing up, table logic in the 140 um channel between
   * - ``u_frame_q``
     - (1,403.52, 1,866.48), R0
     - north-east corner, pins facing down to the host logic
   * - ``snap_seq``, ``acq``, ``array``, ``demod``
     - north of the block and down the east strip
     - at the channel's mouth (x 810, y 1,520), shortest read-data routes
   * - ``host_rx``, ``host_tx``, ``cmd``, ``frame_q`` logic
     - east strip, x 1,620 to 2,089
     - beside the host pads
   * - clock multiplexers and root gates
     - below the clock pads, near (985, 2,080)
     - beside the three clock pads

No region holds the logic in its place, so the placer sets it. In the trial placement the datapath
lands at the channel's mouth and down the east strip, but ``host_rx`` and ``cmd`` are drawn toward the
mouth rather than the east edge.

The mirrored column keeps layer directions, so the block's pins stay accessible, and its ADC pins
then face the east strip. The north macros leave a 619 um gap (x 784 to 1,404) under the clock pads,
through which the clock trunks run south to the central channel.

Macros have 40 um halos and sit flush with the core edge where a side is free. Soft placement
blockages fill the channels between macros that are narrower than 50 um. Signals route on Metal1 to
Metal5. The SRAMs use up to Metal4, so only Metal5 crosses them, and no vertical signal layer does.
The eight ADC nets of the north pads (core x 31 to 773) lie above the table pair and so run in the
35 um gap outside the core box, where only the ring's top metals are used. ``adc3_data[6:9]`` turn
south along the west side to the west edge of ``u_fe3``, and ``adc2_data[6:9]`` run east and enter
the core through the gap between the north macros. The longest ADC route, from the south-west pads
to the east edge of ``u_fe2``, is about 3 mm against about 15 ns of input budget (hand estimate).

Pads
~~~~

Each side has 20 pads: 16 signal pads, one core supply pair (``VDD``, ``VSS``) and one I/O supply pair
(``IOVDD``, ``IOVSS``). Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA`` into 10 pF.
Pads are numbered counter-clockwise seen from above, starting with the west-most pad of the south
side, and package lead n bonds to pad n. Position counts west to east on the south and north sides and
south to north on the east and west sides, as the flow's pin lists do. The centre is measured along
the side from the die's south-west corner on the trial die of 2,800 um, where position n lies at
386 + 106 (n - 1) um. The order holds for any die size.

The core pair of each side sits near the middle, except on the north side, where the three clock pads
take the places next to the ADC group. The I/O pair of the east side stands among the ten output
drivers. On the west side the supply pads take the north end, so that the ADC pads of ``u_fe3`` stay
beside it.

====  ======  =========  ===========  ================  ====================
pad   side    position   centre, um   signal            cell
====  ======  =========  ===========  ================  ====================
1     south   1          386          adc2_data[0]      sg13g2_IOPadIn
2     south   2          492          adc2_data[1]      sg13g2_IOPadIn
3     south   3          598          adc2_data[2]      sg13g2_IOPadIn
4     south   4          704          adc2_data[3]      sg13g2_IOPadIn
5     south   5          810          adc2_data[4]      sg13g2_IOPadIn
6     south   6          916          adc2_data[5]      sg13g2_IOPadIn
7     south   7          1022         IOVDD             sg13g2_IOPadIOVdd
8     south   8          1128         IOVSS             sg13g2_IOPadIOVss
9     south   9          1234         VDD               sg13g2_IOPadVdd
10    south   10         1340         VSS               sg13g2_IOPadVss
11    south   11         1446         adc0_data[0]      sg13g2_IOPadIn
12    south   12         1552         adc0_data[1]      sg13g2_IOPadIn
13    south   13         1658         adc0_data[2]      sg13g2_IOPadIn
14    south   14         1764         adc0_data[3]      sg13g2_IOPadIn
15    south   15         1870         adc0_data[4]      sg13g2_IOPadIn
16    south   16         1976         adc0_data[5]      sg13g2_IOPadIn
17    south   17         2082         adc0_data[6]      sg13g2_IOPadIn
18    south   18         2188         adc0_data[7]      sg13g2_IOPadIn
19    south   19         2294         adc0_data[8]      sg13g2_IOPadIn
20    south   20         2400         adc0_data[9]      sg13g2_IOPadIn
21    east    1          386          host_tx_data[0]   sg13g2_IOPadOut16mA
22    east    2          492          host_tx_data[1]   sg13g2_IOPadOut16mA
23    east    3          598          host_tx_data[2]   sg13g2_IOPadOut16mA
24    east    4          704          host_tx_data[3]   sg13g2_IOPadOut16mA
25    east    5          810          host_tx_data[4]   sg13g2_IOPadOut16mA
26    east    6          916          IOVDD             sg13g2_IOPadIOVdd
27    east    7          1022         IOVSS             sg13g2_IOPadIOVss
28    east    8          1128         host_tx_data[5]   sg13g2_IOPadOut16mA
29    east    9          1234         host_tx_data[6]   sg13g2_IOPadOut16mA
30    east    10         1340         host_tx_data[7]   sg13g2_IOPadOut16mA
31    east    11         1446         host_tx_valid     sg13g2_IOPadOut16mA
32    east    12         1552         host_tx_clk       sg13g2_IOPadOut16mA
33    east    13         1658         irq               sg13g2_IOPadOut16mA
34    east    14         1764         VDD               sg13g2_IOPadVdd
35    east    15         1870         VSS               sg13g2_IOPadVss
36    east    16         1976         host_rx_valid     sg13g2_IOPadIn
37    east    17         2082         host_rx_data[0]   sg13g2_IOPadIn
38    east    18         2188         host_rx_data[1]   sg13g2_IOPadIn
39    east    19         2294         host_rx_data[2]   sg13g2_IOPadIn
40    east    20         2400         host_rx_data[3]   sg13g2_IOPadIn
41    north   20         2400         time_tick         sg13g2_IOPadIn
42    north   19         2294         uplink_win        sg13g2_IOPadIn
43    north   18         2188         scan_en           sg13g2_IOPadIn
44    north   17         2082         test_mode         sg13g2_IOPadIn
45    north   16         1976         rst_n             sg13g2_IOPadIn
46    north   15         1870         IOVSS             sg13g2_IOPadIOVss
47    north   14         1764         IOVDD             sg13g2_IOPadIOVdd
48    north   13         1658         VSS               sg13g2_IOPadVss
49    north   12         1552         VDD               sg13g2_IOPadVdd
50    north   11         1446         host_clk          sg13g2_IOPadIn
51    north   10         1340         core_clk          sg13g2_IOPadIn
52    north   9          1234         adc_clk           sg13g2_IOPadIn
53    north   8          1128         adc2_data[9]      sg13g2_IOPadIn
54    north   7          1022         adc2_data[8]      sg13g2_IOPadIn
55    north   6          916          adc2_data[7]      sg13g2_IOPadIn
56    north   5          810          adc2_data[6]      sg13g2_IOPadIn
57    north   4          704          adc3_data[9]      sg13g2_IOPadIn
58    north   3          598          adc3_data[8]      sg13g2_IOPadIn
59    north   2          492          adc3_data[7]      sg13g2_IOPadIn
60    north   1          386          adc3_data[6]      sg13g2_IOPadIn
61    west    20         2400         IOVSS             sg13g2_IOPadIOVss
62    west    19         2294         IOVDD             sg13g2_IOPadIOVdd
63    west    18         2188         VSS               sg13g2_IOPadVss
64    west    17         2082         VDD               sg13g2_IOPadVdd
65    west    16         1976         adc3_data[5]      sg13g2_IOPadIn
66    west    15         1870         adc3_data[4]      sg13g2_IOPadIn
67    west    14         1764         adc3_data[3]      sg13g2_IOPadIn
68    west    13         1658         adc3_data[2]      sg13g2_IOPadIn
69    west    12         1552         adc3_data[1]      sg13g2_IOPadIn
70    west    11         1446         adc3_data[0]      sg13g2_IOPadIn
71    west    10         1340         adc1_data[9]      sg13g2_IOPadIn
72    west    9          1234         adc1_data[8]      sg13g2_IOPadIn
73    west    8          1128         adc1_data[7]      sg13g2_IOPadIn
74    west    7          1022         adc1_data[6]      sg13g2_IOPadIn
75    west    6          916          adc1_data[5]      sg13g2_IOPadIn
76    west    5          810          adc1_data[4]      sg13g2_IOPadIn
77    west    4          704          adc1_data[3]      sg13g2_IOPadIn
78    west    3          598          adc1_data[2]      sg13g2_IOPadIn
79    west    2          492          adc1_data[1]      sg13g2_IOPadIn
80    west    1          386          adc1_data[0]      sg13g2_IOPadIn
====  ======  =========  ===========  ================  ====================

The ADC group takes the south and west sides and the first nine places of the north side, ending with
``adc_clk`` beside ``core_clk`` and ``host_clk``. The pads ``adc_clk``, ``core_clk`` and ``host_clk``
(879, 985 and 1,091 um in core coordinates) stand above the gap between the north macros, 19 um and
more east of the central channel (760 to 860 um).

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The core ring runs in the 35 um gap on TopMetal1 (vertical sides) and TopMetal2 (horizontal sides) and
is joined to the four ``VDD`` and four ``VSS`` pads. Its ``VDD`` and ``VSS`` rings are 11 um wide and
stand 5 um apart, the kit's recommended space beside a TopMetal2 line wider than 5 um over a run of
more than 50 um (TM2.bR). The kit's form of that rule, which the sign-off's DRC runs, gives no marker
between two wide lines, so an own check measures the rule on the final layout. Standard cells take
their supply from Metal1 rails. TopMetal1 straps run vertically and TopMetal2 straps horizontally over
the whole core at a pitch of 75.6 um, 20 rows of 3.78 um. Every SRAM has its supplies on Metal4
stripes, which Metal5 straps across the macro join (``VDDARRAY`` to ``VDD``) and lift to TopMetal1.
``rsu_fe`` has its own rails, Metal5 straps over its SRAM and vertical TopMetal1 straps (3 um at a 50.4
um pitch) as its supply pins. The top's horizontal TopMetal2 straps cross the blocks at right angles
and join those pins, so the two grids need no common pitch.

The requirement allows a static drop of 3% per core rail. The drops of the two levels add along the
path from a pad to a cell in a front end, so the limit is shared as 2.0% at the top (pads to the
``rsu_fe`` supply pins and to every top-level cell) and 1.0% inside ``rsu_fe`` (its supply pins to its
cells). Each level's sign-off holds its share. The ring, the straps and the supply pads are held to the
kit's DC current-density limits by an own script on the grid's current report.

Clock structure and targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three clock pads stand side by side on the north edge with the test multiplexers beside them.
``adc_clk`` runs as an ungated trunk south through the gap between the north macros and down the
central channel to the four ``rsu_fe`` clock pins and the front-end run control. ``core_clk`` follows
the same path as the core trunk, which feeds the synchronizers and the timebase and, through the
datapath and control gates, the datapath tree (including the ``rsu_fe`` core pins) and the control
tree (including the table SRAMs and the queue's write port). ``host_clk`` runs east to the host logic,
the queue's read port and the ``host_tx_clk`` output.

===========================================  ===================================
target                                       value
===========================================  ===================================
skew per domain, flat across levels          0.6 ns, SRAM clock pins included
insertion from the pad                       3.5 ns at most, 3.0 ns planned
SRAM clock pins                              about 0.3 ns before the mean
                                             register arrival, within the skew
hold buffers                                 under 8% of cell area
===========================================  ===================================

All three trees are built to one insertion target, so that ``scan_clk``, one domain over every
register in ``shift``, meets the same skew and insertion. ``rsu_fe`` builds its two trees to fixed
insertions from its clock pins, and the top balances each block pin as a macro pin with that
latency.

Each tree is held to a line of the insertion budget below, from the clock port to the latest
register of the line. The slow column is the kit's slow Liberty corner (1.08 V, 125 C), the fast one
its fast corner (1.32 V, -40 C). The block's lines are for the latest register behind each of its
two clock pins, with the spread from its earliest register given on a line of its own. The top's
trees are balanced to the latest sink of all, block registers included. Each branch takes its delay
at the highest point where all of its sinks are early, with what was added above it counted, and
a second pass rounds each branch to the nearest delay step of about 0.12 ns. The skew is then the
widest spread under one such point, the front ends' early memory pins included, plus about one step.
The stage's reports and the project's clock check read arrivals with the constraints' 5% late
derate.

=======================================  ============  ============  ============
stage                                    budget, slow  measured      budget, fast
=======================================  ============  ============  ============
port and pad cell (``sg13g2_IOPadIn``)   0.45          0.48          0.19
root buffer beside the pad               0.15          0.18          0.06
root gate or test multiplexer            0.30          0.30          0.13
root drive and tap buffers               0.30          0.23          0.13
trunk to a block clock pin               0.60          0.74          0.26
block pin to register (``rsu_fe``)       1.20          1.15          0.52
spread of the block's registers          0.15          0.08          0.07
total, block registers                   3.00          3.07          1.29
top tree below the root cell             2.10          1.84          0.90
total, top registers                     3.00          3.16          1.28
margin to the 3.5 ns target              0.50          0.34
=======================================  ============  ============  ============

The measured column is the latest core clock pin of a front end (``u_fe0``) and the latest top
register of rsu_chip trial t17g at the global route (slow, ``func``, the route's parasitics), with
the block's lines from rsu_fe route 7's timing view and extraction. The trunk is over its line
because its first buffer stands at the root and its tap is a buffer of the eighth size. The top's
latest register (``u_queue.pack_word[2]``) lies 1.84 ns below its root gate, and its path also
carries 0.56 ns of delay that the balancing put ahead of that gate to bring it to the latest sink of
the tree stage.

The lines come from the kit's cell and wire figures at the slow corner. A strong buffer
(``sg13g2_buf_16``) has about 0.083 ns of intrinsic delay, 0.31 ns per pF of load and 15.9 fF of
input. Metal2 to Metal5 have one sheet resistance in the kit's technology LEF, 0.103 ohm per square,
or 0.52 ohm/um at the minimum width of 0.2 um, and the platform estimates about 0.17 fF/um on them.
A repeater stage of length L costs the intrinsic delay, the drive term on the stage's wire and the
next input, the wire's own RC term and about 0.45 ns per ns of input slew. This is smallest per
length near 1,000 um, about 0.24 ns/mm, and a 900 um stage costs about 0.22 ns. The 500 to 600 um
stages of rsu_chip route 12 took 0.16 to 0.19 ns each with sign-off parasitics, about 0.33 ns/mm. The
top's trunks and chains therefore place a strong buffer every 900 um. Its clock nets are routed on
Metal4 and Metal5, clear of the pin access on Metal2 and Metal3, and the tree stage estimates them
with the platform's Metal4 figure (0.63 ohm/um, 0.166 fF/um), which lies near the kit's, where the
platform's general clock figure (2.49 ohm/um) would call for stages of 500 um. The farthest block
pin is about 2,200 um from the root cells under the pads, which gives a first buffer at the root and
three stages, 0.6 ns.

Inside ``rsu_fe`` the wire is short and the latency is spent in cell levels. The registers fill a
logic area of about 760 x 400 um below the SRAM. Each clock pin drives one short trunk to the middle
of its registers, where the clock gates stand, and each gate drives one buffer. At a fanout of 8,
the kit's limit, four buffer levels reach 4,096 sinks, more than the 586 of the largest gated tree.
A clock gate (``sg13g2_slgcp_1``) driving one buffer costs about 0.15 to 0.30 ns and a tree level
0.12 to 0.15 ns, so the trunk, two gate cells and four levels give about 1.2 ns. Every register
sits behind two gate cells, with a small buffer standing in for a missing gate, and four levels, so
that the trees of one pin match by construction. The core trees are held to the adc trees'
insertion, since one scan clock enters both pins in ``shift``.

The top's own registers are reached from the root cells through the drive and tap buffers, a chain
to their fine gate or regional root (up to 2,800 um, 0.75 ns), the fine gate (0.30 ns) and a local
tree of three or four levels (0.6 ns), 2.1 ns below the root cell. Every branch is then brought up
to the latest sink by delay buffers in front of it.

The SRAM clock pins are placed early for the read path. A snapshot read launches at ``B_CLK`` and
lands in the register at the macro output. Clock to ``B_DOUT`` is 6.56 to 6.86 ns at the slow corner
(the kit's Liberty), 6.9 to 7.2 ns with the 5% derate, against 8.474 ns less 0.255 ns of uncertainty
and about 0.15 ns of setup. By hand the slack is about 0.9 ns with the SRAM clock at the mean and
about 1.2 ns with it 0.3 ns early. With ideal clocks and placement parasitics the snapshot read is the
worst setup path of ``rsu_fe``, at +0.28 ns after two wire buffers (run record rsu_fe placement 2), so
the early SRAM clock is needed. The early clock also helps input hold at the SRAM pins, which ask for
up to 1.38 ns (address) and 1.2 ns (data) at the slow corner, and leaves about one delay cell per
address, data and enable pin. Those pins number about 420 over the seven SRAMs, so their hold buffers
take about 6,800 um^2, under 1% of the cell area (hand estimate).

Host outputs launch on the ``host_clk`` edge that also forwards ``host_tx_clk``. The 1 ns output hold
is met by a delay of about 1.4 ns on the data outputs at the fast corner (3 ns at the slow one),
paid from about 10 ns of setup margin (hand estimate).

Main sizes and margins
----------------------

=========================================  ====================  ==================================
figure                                     value                 source
=========================================  ====================  ==================================
SRAM area, seven macros                    939,612 um^2          kit LEF sizes
cells and SRAMs, all levels                2,234,224 um^2        rsu_chip placement 2
core utilization, flat                     53%                   set at RTL freeze
trial core, die                            2,089 um, 2,800 um    rsu_chip placement 2
flat utilization of the trial core         51%                   rsu_chip placement 2
rsu_fe logic rows                          53.1%                 rsu_fe placement 2
replay rate                                2.40 x real time      12 cycles a time sample
catch-up after declaration, K = 8          47.9 us, 25 bits      datapath simulation
snapshot backlog margin, K = 15            99 samples            hand estimate, to the overrun limit
acquisition                                40 of 48 cycles       datapath simulation
SRAM read slack at slow, ideal clocks      +0.28 ns              rsu_fe placement 2
pad row fill, trial die                    1,600 of 2,160 um     kit pad sizes
=========================================  ====================  ==================================

References
----------

- E. B. Hogenauer, An Economical Class of Digital Filters for Decimation and Interpolation, section on
  register pruning.
- R. Latha, M. Sharmila, P. T. Vanathi, Implementation of Dual Stage Multi-rate Filter, sections III.B
  and V.
- S. Pandu, Design and VLSI Implementation of a Decimation Filter for Hearing Aid Applications,
  sections 3.2 and 5.3.
- GB/T 20851, Electronic toll collection, dedicated short range communication.
