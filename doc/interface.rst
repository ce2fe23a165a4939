diadem-rsu interface
====================

The chip is seen through its 64 signal pads, through command packets and replies on the host link,
through fourteen registers and through the frame reports that it queues for the host. The front-end
block ``rsu_fe`` is also specified at its ports, since it is hardened alone and tested with its own
bench. Pad positions and bonding order are in the specification, section Pads.

rsu_chip ports
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 14 54

   * - port
     - dir
     - bits
     - clock
     - meaning and timing
   * - ``adc0_data`` to ``adc3_data``
     - in
     - 10 each
     - ``adc_clk``
     - element samples, two's complement, sampled on the rising edge. Input delay 2 ns to 13 ns
       after the rising edge of ``adc_clk`` at its pad.
   * - ``adc_clk``
     - in
     - 1
     - 
     - 32.768 MHz from the ADC
   * - ``core_clk``
     - in
     - 1
     - 
     - 118 MHz core clock. In ``shift`` the 25 MHz scan clock.
   * - ``host_clk``
     - in
     - 1
     - 
     - 50 MHz host link clock
   * - ``rst_n``
     - in
     - 1
     - async
     - chip reset, low. Asserts at once, released in each domain by a two-stage synchronizer. Hold
       low for at least 61 ns (two ``adc_clk`` periods).
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in function. 1 selects ``core_clk`` into every tree, forces the clock gates on, takes
       resets from the pad, opens ``host_rx_data[3:0]`` to the scan chain inputs and routes the chain
       outputs to ``host_tx_data[3:0]``.
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in function
   * - ``uplink_win``
     - in
     - 1
     - async
     - uplink window from the lane controller, high while open. Each level must last at least two
       ``core_clk`` periods (17 ns). Rising edges are counted in ``WINDOWS``.
   * - ``time_tick``
     - in
     - 1
     - async
     - time base. High and low each for at least two ``core_clk`` periods. Rising edges are counted
       in ``TICKS``.
   * - ``host_rx_valid``
     - in
     - 1
     - ``host_clk``
     - command nibble valid. Input delay 2 ns to 10 ns after the rising edge of ``host_clk``.
   * - ``host_rx_data``
     - in
     - 4
     - ``host_clk``
     - command nibble, timed as ``host_rx_valid``. With ``test_mode`` = 1 bit k is also the input
       of scan chain k. With ``test_mode`` = 0 the chain inputs are held at 0.
   * - ``host_tx_clk``
     - out
     - 1
     - ``host_clk``
     - forwarded copy of ``host_clk``. It runs whenever ``host_clk`` runs, in reset too.
   * - ``host_tx_valid``
     - out
     - 1
     - ``host_tx_clk``
     - byte valid. Changes after a rising edge of ``host_tx_clk`` and is sampled by the host on the
       next one. Output delay 9 ns for setup and -1 ns for hold against ``host_tx_clk`` at its pin,
       into 10 pF.
   * - ``host_tx_data``
     - out
     - 8
     - ``host_tx_clk``
     - byte, timed as ``host_tx_valid``. In ``shift`` bit k (k = 0 to 3) is the output of scan chain k.
   * - ``irq``
     - out
     - 1
     - ``host_tx_clk``
     - interrupt, high while ``IRQ_STATUS`` and ``IRQ_MASK`` share a set bit. Registered in the host
       domain after a two-stage synchronizer, timed as ``host_tx_valid``.

Supply pads (``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``, one of each a side) are instantiated in the RTL
top and carry no logic.

Host link
---------

Receive
~~~~~~~

``host_rx`` samples ``host_rx_valid`` and ``host_rx_data`` on every rising edge of ``host_clk``. A
packet is a run of cycles with ``host_rx_valid`` = 1, one nibble a cycle, the low nibble of each byte
first. It ends at the first cycle with ``host_rx_valid`` = 0, so packets are separated by at least one
idle cycle. Byte 0 is the opcode, byte 1 the argument and bytes 2 to 5 the data, a 32-bit value
little-endian, where the opcode takes data. Only bytes 0 to 3 are kept, because no register or
coefficient uses the upper data bytes. Bytes 4 and 5 count toward the length check and are then
dropped, as are bytes beyond the sixth. A ``WRITE_REG`` therefore writes data[15:0], and data[31:16]
has no effect.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 26 42

   * - opcode
     - name
     - bytes
     - argument and data
     - action and reply
   * - 0x01
     - ``READ_REG``
     - 2
     - register address
     - reply header and the register value (2 words)
   * - 0x02
     - ``WRITE_REG``
     - 6
     - register address, value
     - writes the register, reply header
   * - 0x03
     - ``LOAD_COEF``
     - 6
     - {mask[7:4], index[3:0]}, coefficient in data[15:0]
     - writes the shadow coefficient ``index`` of every element whose mask bit is set, reply header
       after all those writes. Mask bit e (argument bit 4 + e) selects the element on ``adc0_data``
       for e = 0 up to ``adc3_data`` for e = 3. Index k is h[k] of the FIR sum (specification,
       section FIR).
   * - 0x04
     - ``COMMIT_COEF``
     - 2
     - {4'b0, mask[3:0]}
     - switches the banks of every masked element, reply header after each has switched. Mask bit e
       (argument bit e) selects the element as for ``LOAD_COEF``.
   * - 0x05
     - ``RESET``
     - 2
     - 0x01 ADC, 0x02 datapath, 0x04 host link
     - resets one domain, reply header after the reset has ended (see Resets)
   * - 0x06
     - ``READ_TABLE``
     - 2
     - entry index
     - reply header, key[31:0], key[63:32], data[31:0], data[63:32] (5 words)
   * - 0x07
     - ``CLEAR_TABLE``
     - 2
     - any
     - marks all 256 entries invalid, reply header after the last

The reply header is {8'h80 | opcode, length in words including the header, argument byte, status}.
Status is 8'h00, or 8'h01 for a register address that does not exist. Such a read returns 0 and
such a write changes nothing.

A malformed packet is dropped, counted in ``CMD_ERR``, flagged in ``IRQ_STATUS`` bit 3 and answered by
the one-word error reply {8'hFF, 8'h01, opcode byte or 0 when the packet has no whole byte, code}.

======  ==================================================================================
code    cause
======  ==================================================================================
1       odd nibble count, no whole byte, or a byte count other than the opcode's
2       unknown opcode
3       ``LOAD_COEF`` with mask 0 or index of ``FIR_HALF`` or more, ``COMMIT_COEF`` with
        mask 0 or a nonzero upper nibble, ``RESET`` with an argument other than 0x01, 0x02
        or 0x04
4       the packet ended while an earlier command was unanswered (never a host-link ``RESET``)
======  ==================================================================================

The host keeps one command outstanding. A command is answered when its reply has been written to the
queue. A reply waits behind a frame report that is being written, at most one longest frame (about
1.2 ms), and behind a full queue. While a command is unanswered, the first further packet that ends is
answered with code 4 after the pending reply, and later ones are dropped without a reply or count
until that error reply is written. A host-link ``RESET`` is the exception, as described under
Resets. For this rule, a packet whose last nibble is sampled at or after the first ``host_clk`` edge
after control edge P + 1, P being the commit of the pending reply, finds the command answered. A
frame report counts as being written from the decoding of its length byte until it is committed or
dropped.

Transmit
~~~~~~~~

``host_tx`` sends published packets of the queue, one byte per ``host_clk`` cycle, four bytes a word,
low byte first. ``host_tx_valid`` is 1 for every byte of a packet and 0 for at least one cycle between
packets. The host finds the packet length in byte 2 of each packet (header bits 23:16, in words). A
packet is started only while ``CTRL.tx_enable`` is 1. Clearing it lets the packet being sent finish
and keeps the rest queued. The data leave on the ``host_clk`` edge that also forwards
``host_tx_clk``, and the host samples them on the following rising edge of ``host_tx_clk``.

Registers
---------

Registers are 32 bits wide, addressed by the argument of ``READ_REG`` and ``WRITE_REG``. Bits not
listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 14 56

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x52535501
     - 
   * - 0x01
     - ``CTRL``
     - RW
     - 0x00000003
     - [0] ``search_en``, [1] ``tx_enable``
   * - 0x02
     - ``DET``
     - RW
     - 0x00000808
     - [7:0] ``threshold`` T, [11:8] ``blocks`` K (0 reads as written and acts as 1)
   * - 0x03
     - ``STATUS``
     - RO
     - 
     - [0] window open, [1] frame busy, [2] front ends running, [3] table clear busy
   * - 0x04
     - ``FRAMES_OK``
     - RW1
     - 0
     - [15:0] CRC-good frames, reported or dropped
   * - 0x05
     - ``CRC_ERR``
     - RW1
     - 0
     - [15:0] CRC-error frames, reported or dropped
   * - 0x06
     - ``ABORTED``
     - RW1
     - 0
     - [15:0] aborted frames
   * - 0x07
     - ``Q_DROPPED``
     - RW1
     - 0
     - [15:0] reports dropped for a full queue
   * - 0x08
     - ``TABLE_FULL``
     - RW1
     - 0
     - [15:0] CRC-good frames whose ID found no entry
   * - 0x09
     - ``CMD_ERR``
     - RW1
     - 0
     - [15:0] malformed commands
   * - 0x0A
     - ``TICKS``
     - RO
     - 0
     - [31:0] rising edges of ``time_tick``
   * - 0x0B
     - ``WINDOWS``
     - RO
     - 0
     - [15:0] rising edges of ``uplink_win``
   * - 0x0C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] frame report queued, [1] report dropped, [2] table full, [3] command error
   * - 0x0D
     - ``IRQ_MASK``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``

A write of any value to a counter (RW1) clears it. The RW1 counters stop at 0xFFFF. ``TICKS`` and
``WINDOWS`` wrap. STATUS bits 0 and 2 are
the window and the run enable after their synchronizers. ``search_en`` = 0 stops new declarations
and lets a frame in progress finish. The time stamp of a frame is {window count[15:0], tick
count[15:0]}, the low halves of ``WINDOWS`` and ``TICKS`` at the declaration.

Frame reports
-------------

Every packet in the queue starts with a header word whose bits 31:24 give the type and bits 23:16 the
length in words, header included. Replies have types 0x81 to 0x87 and 0xFF. A frame report has type
0x01 and is written for every CRC-good and every CRC-error frame, never for an aborted one.

=====  ===============================================================================
word   content
=====  ===============================================================================
0      {8'h01, length, L, status}, length = 6 + ceil(L / 4), at most 22
1      time stamp {window count[15:0], tick count[15:0]}
2      {frequency[15:0], level[15:0]}
3      {angle2[15:0], angle1[15:0]}
4      {table index[7:0], table count[7:0], angle3[15:0]}
5      {replay cycles[15:0], replay samples[15:0]}
6 on   payload bytes, little-endian, the last word padded with zero bytes
=====  ===============================================================================

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - field
     - definition
   * - status
     - bit 0 CRC error, bit 1 table full, bit 2 new table entry, other bits 0
   * - frequency
     - signed burst offset, 62.5 Hz an LSB, positive above nominal (the NCO increment is its
       negative)
   * - level
     - real part of R_00 shifted right by 18, saturated to 65,535
   * - angle1 to angle3
     - phase of element e against element 0, 16-bit binary angle (65,536 is one turn), undefined
       when R_e0 (specification, section array) is 0, as with no signal on element e or element 0
   * - table index, count
     - the entry and its count after the update. For a full table the index is the hash h and the
       count 0. For a CRC-error frame both are 0.
   * - replay samples
     - time samples read in pass 2 from its first sample until catch-up, saturating at 0xFFFF.
       Pass 2 reads one time sample every 12 core cycles, and catch-up is the first read whose
       12 cycles end with the read count equal to the write count. A frame that ends before
       catch-up reports the samples read until its end.
   * - replay cycles
     - core cycles over the same span, saturating at 0xFFFF. For a frame that reaches catch-up they
       are exactly 12 times replay samples, so replay cycles divided by four times replay samples
       is 3.0.

The benches compare frequency, angles and level with the limits in the test cases' description,
section Tolerances. Payload, status and table fields are exact.

Table records
-------------

``READ_TABLE`` returns the entry's key word and data word as stored.

============  ====================================================================
word          content
============  ====================================================================
key[31:0]     ID, payload bytes 0 to 3 little-endian
key[63:32]    {valid, 7'b0, count[7:0], time[15:0]}, time = tick count[15:0] of the
              last frame, count saturating at 255
data[31:0]    {angle2[15:0], angle1[15:0]}
data[63:32]   {level[15:0], angle3[15:0]}
============  ====================================================================

An invalid entry reads as all zeros. A CRC-good frame is placed as described in the specification
(hash of the ID bytes, eight linear probes). A CRC-error frame, an aborted frame and a dropped report
leave the table as it was, except that a dropped CRC-good report still updates it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - resource
     - requests
     - outcome
   * - table SRAMs
     - frame update and ``READ_TABLE``
     - The update and all its probes are one operation, at most eight probes of four control cycles
       each and then one write. A read waits for it and sees the entry after the update. When both
       arrive in the same cycle the update goes first.
   * - table SRAMs
     - frame update and ``CLEAR_TABLE``
     - A clear waits for an update in progress. An update that arrives during a clear waits until
       the last entry is cleared and then finds the table empty. When both arrive in the same cycle the
       update goes first.
   * - ``frame_q`` write side
     - frame report and command reply
     - Packets never interleave. A reply waits for a report being written, from the decoding of its
       length byte until it is committed or dropped, and a report that starts during a reply waits
       for it (at most five cycles, its fields are held). When both are ready in the same cycle the
       report goes first.
   * - ``frame_q`` room
     - report or reply and a full queue
     - A report needs 22 free words of the queue's 512 at its start, else it is dropped whole
       (``Q_DROPPED`` + 1, counters and table still updated). A reply waits until the words in use
       plus its length are at most 512.
   * - ``frame_q`` pointers
     - write and read on one word
     - cannot meet. The core publishes a binary write pointer only after a whole packet, holds it
       stable and signals it with a toggle that ``host_tx`` synchronizes, so the reader sees a packet
       only when it is complete. The writer sees room only after the reader's Gray read pointer,
       synchronized to the core, has passed it.
   * - coefficients
     - ``LOAD_COEF`` and a running front end
     - Only the shadow bank is written, so no output changes.
   * - coefficients
     - ``COMMIT_COEF`` and a running front end
     - The bank switches at the next output boundary. Every output uses one bank in full, and the
       first output formed after the switch is the first with the new bank.
   * - coefficients
     - load or commit with the window closed
     - The pending request starts the front ends and holds them on. The action waits until the run
       enable has been high for four ADC cycles, and the drain follows the reply.
   * - snapshot SRAMs
     - ADC write and core read on one address
     - cannot meet. The Gray count advances one ADC cycle after the write that it covers and the
       core reads only below the synchronized count. The oldest sample in use is at most 448 behind
       the write count (overrun abort), 64 short of the word being overwritten.
   * - front ends
     - end of the drain and a declaration
     - The run enable falls only once the search has stopped without a declaration (specification,
       section Front-end latency and drain). Wherever ``uplink_win`` falls against a burst, the
       burst is either not declared, with no report and ``ABORTED`` unchanged, or declared while the
       front ends run and decoded from an unbroken stream.
   * - counters
     - ``WRITE_REG`` clear and an increment in the same cycle
     - cleared, then incremented, so the counter reads 1
   * - ``IRQ_STATUS``
     - write 1 to clear and a new event on the same bit in the same cycle
     - the bit stays set
   * - ``DET``
     - write while ``search_en`` is 1
     - applies from the next block test. A run of blocks that spans the write may be declared under
       either value or missed, so ``DET`` is written with ``search_en`` = 0.
   * - ``CTRL``
     - write and a packet being sent
     - ``tx_enable`` = 0 lets the packet finish, ``search_en`` = 0 lets the frame finish
   * - ``CTRL``
     - ``search_en`` cleared and a declaration
     - The search takes no new sample from the cycle in which the write acts, and the samples that
       it has read pass through ``acq`` (up to 32 control cycles). A declaration among them starts a
       frame that finishes and is reported. Otherwise the burst is not declared and ``ABORTED`` is
       unchanged.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - during
     - after
   * - pad ``rst_n``
     - ``host_tx_valid``, ``host_tx_data`` and ``irq`` are 0. ``host_tx_clk`` runs. Inputs are
       ignored and the front ends are stopped.
     - Each domain leaves reset at the second rising edge of its clock that samples ``rst_n`` high.
       The first packet may start with its first nibble on the third such edge of ``host_clk``.
       Registers and counters hold their reset values. The table clears all 256 entries in its first
       256 control cycles (``STATUS`` bit 3), and a command that reads it waits for that.
   * - ADC, ``RESET`` 0x01
     - The front ends run and their function state is held clear for 16 ADC cycles. No sample is
       written during the clear and the next ``FE_INVALID`` outputs. Coefficient writes wait.
     - The datapath is then cleared as by ``RESET`` 0x02, so a frame in progress is dropped without a
       report or count. The reply follows, and the next command is accepted at once.
   * - datapath, ``RESET`` 0x02
     - ``snap_seq``, ``acq``, ``array`` and ``demod`` are held clear for 16 core cycles. A frame whose
       demodulation has not ended before the clear starts is dropped, its report is rolled back and
       nothing is counted. Once the demodulator has ended a frame, its report, count and table update
       stand, except that a frame aborted before its report started is not counted when the clear
       starts on the edge after its end.
     - The read count is at the synchronized write count and the search starts there. The reply
       follows. A burst still arriving then can be found again from its remaining preamble or data.
       Found in its data, the frame as a rule ends without a flag or length and counts in
       ``ABORTED`` (about 190 us later for a burst of L = 16). Where the rest of the burst holds a
       0x7E followed by a byte of 4 to 64, the frame is decoded at that length and reported with a
       CRC error, and it can keep the datapath busy for up to 544 bits. The same holds after
       ``RESET`` 0x01, or when the window opens or ``search_en`` is set during a burst.
   * - host link, ``RESET`` 0x04
     - If the last nibble of the command is sampled at edge E, ``host_rx`` ignores the link at the
       32 edges E + 2 to E + 33. ``host_tx_valid`` and ``host_tx_data`` change to 0 at edge E + 3, so
       the host samples 0 from edge E + 4 and a packet being sent is cut short.
     - The first nibble of a new packet may be sampled at edge E + 34. Every packet published
       before the link reset ended is discarded, and the discarded packets are stepped over at one
       word a cycle after it has ended. A command still unanswered then keeps its place, and its
       reply is written when it finds room. The reset's own reply is queued after that reply and
       after the code-4 error reply, if one is held, and it waits behind a report that is being
       written. The ``RESET`` does not count as unanswered for a packet that follows it, and such a
       packet is answered after the ``RESET``'s reply. A packet that spans E + 34 is taken from its
       nibble at E + 34 on.

A host-link ``RESET`` is recognized by ``host_rx`` itself when its packet ends, so its timing does not
depend on the core clock. It acts whenever its packet ends, also while another command is unanswered
or a code-4 error is held, and it is never an overrun. Registers keep their values, ``CTRL``
included. A ``RESET`` that ends while the reply of an earlier one is still held back shares that
reply.

The host-link ``RESET`` is also the way back when ``CTRL.tx_enable`` = 0 hides the replies, for
example when a reply waits for room that only the transmitter can free. The host sends the ``RESET``
and, at least 10 us after its last nibble, a ``WRITE_REG`` that sets ``CTRL.tx_enable``. The wait
grows by the rest of any frame being decoded (at most about 1.2 ms), because a reply waits behind its
report. The host then receives, in order, the reply that was waiting, the code-4 error reply if one
was held, the reply of the ``RESET`` and that of the ``CTRL`` write. A ``CTRL`` write that ends
earlier is refused as an overrun, and the host then sends both packets again.

Latencies
---------

The latencies below follow from the RTL and were checked in a simulation of the chip bench. Each is
counted in rising edges of the clock that its row names. A crossing into another clock starts at the
first edge of that clock after the change, which is the first synchronizer stage. The two-stage
synchronizers therefore show a change on the second such edge. Where a row names several steps, the
step counts are given in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 17 30 53

   * - entry
     - from
     - to and latency
   * - window start
     - ``uplink_win`` rises between ADC edges k and k + 1, with the front ends stopped
     - The first gated ADC edge is k + 5 (window synchronizer 2, run enable 1, block port register 1,
       root gate 1). It takes the sample on the pins at that edge. After a pad reset that sample is
       consumed sample 1, because consumed sample 0 is the cleared input register.
   * - window count
     - ``uplink_win`` or ``time_tick`` rises, the first core edge after it being c
     - ``WINDOWS`` or ``TICKS`` counts the edge at c + 2. ``STATUS`` bit 0 follows the window from
       c + 1.
   * - sample to snapshot
     - the newest sample of an output on the pins at ADC edge C
     - written at C + 19, shown by ``snap_wcount_gray`` after C + 20, as the rsu_fe timing table
       gives
   * - write count crossing
     - ``snap_wcount_gray`` changes, the first core edge after it being c
     - The decoded write count in ``snap_seq`` shows the sample at c + 2. The search reads it from
       there, and the specification's acquisition budget counts on from this point.
   * - search restart
     - the decoded write count of element 0 first shows a frame's last sample s at core edge x
     - The search restarts at edge r, and the read count takes the decoded write count from before
       that edge. r is x + 67 + 4p for a CRC-good frame whose table update reads p entries (read and
       combine 26, demodulator 28, report end 2, accept 1, read, wait, take and check 4 per probe,
       header state 1, header words 6, commit 1, done 1, restart 1) and x + 65 for a CRC-error frame.
       Both are 2 edges later when the payload length is not a multiple of 4, for the last partial
       word. A CRC-good frame whose report is dropped for a full queue restarts 6 edges earlier.
   * - restart after an abort
     - the last trellis step of an aborted frame at core edge t
     - The search restarts at t + 40.
   * - command receive
     - the last nibble of a packet is sampled at host edge E
     - The command toggle of ``host_rx`` changes at E + 2.
   * - command action
     - the command toggle changes, the first core edge after it being c
     - The command acts at control edge c + 2. A register write or a register read takes place
       there, and a front-end request, a datapath clear or a table operation starts. A reply that
       needs nothing else starts at the same edge.
   * - front-end request
     - the request toggle changes at a core edge, the first ADC edge after it being a
     - ``fe_ctl`` drives the coefficient strobe or starts the clear at a + 3 while the front ends run.
       When the request starts them, the run enable rises at a + 2, is held for four cycles, and the
       action follows at a + 7. The block registers the strobe on the next edge.
   * - front-end done
     - the action at ADC edge X
     - The done toggle changes at X + 1 after a load. A clear holds ``fe_clear`` for 16 cycles, the
       block first samples it low at X + 17 (edge A of the rsu_fe timing table), and the toggle
       changes at X + 17. A commit toggles it on the edge after the last acknowledge.
   * - front-end reply
     - the done toggle changes, the first core edge after it being d
     - The reply starts at control edge d + 2. After ``RESET`` 0x01 the datapath clear starts there
       instead.
   * - datapath clear
     - the clear starts at control edge x
     - The datapath is held clear for 16 core cycles, and the reply starts at x + 16.
   * - reply write
     - the reply starts at control edge r
     - ``frame_q`` takes the request at r + 2, writes one word a cycle and commits the packet with
       its last word, at r + 2 + n for a reply of n words.
   * - publish
     - a packet is committed at core edge P
     - ``publish_toggle`` changes at P + 1, unless the previous packet's handshake is still open.
   * - host transmit
     - ``publish_toggle`` changes, the first host edge after it being h
     - ``host_tx_valid`` rises with the first byte after h + 5 while the link is idle and
       ``tx_enable`` is 1 (synchronizer 2, write pointer 1, fetch 1, header word 1, first byte 1). The
       host samples the byte at h + 6.
   * - pad reset release
     - ``rst_n`` rises
     - as the Resets table gives
   * - link reset
     - the last nibble of a host-link ``RESET`` is sampled at host edge E
     - as the Resets table gives

Summed, a ``READ_REG`` sent on an idle link and queue, with its last nibble sampled at host edge E,
puts the first byte of its reply on the link for the host to sample at edge E + 11 or E + 12,
depending on the phase of the core clock. A frame report follows the same path from its commit.
A ``LOAD_COEF`` writes the shadow banks at ADC edge a + 5 of the front-end request row while the
front ends run, and at a + 9 when it has to start them.

After a frame the search skips the samples that show in the decoded write count by edge r - 1. A
sample is written every eight ADC cycles (28.81 core cycles), so by the write count crossing sample
s + k shows at x + 28 or 29, x + 57 or 58 and x + 86 or 87 for k = 1, 2 and 3, and at r - 1 = x + 86
the number skipped depends on the phase of the core clock against the ADC clock.

rsu_fe ports
------------

Every input except the clocks, ``test_mode``, ``scan_en``, ``scan_in`` and ``adc_data`` is registered
at the block edge, and every output comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - port
     - dir
     - bits
     - domain
     - meaning
   * - ``adc_clk``
     - in
     - 1
     - clock
     - ungated ADC trunk. The block gates its own tree.
   * - ``core_clk``
     - in
     - 1
     - clock
     - the top's gated datapath clock
   * - ``adc_rst_n``
     - in
     - 1
     - adc
     - pad reset synchronized at the top, asynchronous assertion
   * - ``core_rst_n``
     - in
     - 1
     - core
     - pad reset synchronized at the top, asynchronous assertion
   * - ``adc_data``
     - in
     - 10
     - adc
     - ADC sample, captured by the first register on every gated edge
   * - ``fe_run``
     - in
     - 1
     - adc
     - run enable. Registered, it opens the block's root gate.
   * - ``fe_clear``
     - in
     - 1
     - adc
     - command clear, held at least 16 ADC cycles with ``fe_run`` high. Clears mixer, CIC, FIR data,
       decimation and invalid counters.
   * - ``coef_we``
     - in
     - 1
     - adc
     - shadow write strobe
   * - ``coef_addr``
     - in
     - 4
     - adc
     - coefficient index. Values of ``FIR_HALF`` or more are ignored.
   * - ``coef_data``
     - in
     - 16
     - adc
     - coefficient, Q1.15
   * - ``coef_commit``
     - in
     - 1
     - adc
     - switch banks at the next output boundary
   * - ``coef_ack``
     - out
     - 1
     - adc
     - toggles once per completed commit
   * - ``snap_wcount_gray``
     - out
     - 10
     - adc
     - Gray-coded write count, registered on the ungated trunk
   * - ``snap_rd_en``
     - in
     - 1
     - core
     - read strobe
   * - ``snap_rd_addr``
     - in
     - 9
     - core
     - read address
   * - ``snap_rd_data``
     - out
     - 32
     - core
     - {I, Q} three cycles after the address, held between reads
   * - ``test_mode``
     - in
     - 1
     - static
     - forces the clock gates on
   * - ``scan_en``
     - in
     - 1
     - static
     - scan enable for the inserted chain
   * - ``scan_in``, ``scan_out``
     - in, out
     - 1
     - scan
     - chain ends. ``scan_out`` is 0 in the RTL and the flow stitches the chain. The top drives
       ``scan_in`` from ``host_rx_data[k]`` ANDed with ``test_mode``.

The timing at the rsu_fe ports is given in ADC edges (rising edges of ``adc_clk``) and core edges.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - transfer
     - timing
   * - sample to snapshot
     - The newest sample of an output, on ``adc_data`` at edge C, is written at edge C + 19 and
       ``snap_wcount_gray`` changes after edge C + 20. One write every eight gated edges.
   * - Gray count
     - changes one ADC edge after the write that it covers, also when the gate has just closed
   * - first sample after a clear
     - If edge A is the first to sample ``fe_clear`` low, the sample on ``adc_data`` at edge A is
       consumed sample 0 (mixer phase 0, decimation count 0). Three pipeline loads and outputs 0 to
       ``FE_INVALID`` - 1 are dropped, and the first written sample is stored at edge
       A + 8 ``FE_INVALID`` + 26 (A + 162 at 12 taps). The first start after a pad reset drops the
       same.
   * - first sample after ``fe_run`` rises
     - The mixer phase, decimation count and filters resume. If edge B first samples ``fe_run``
       high, the next ``FE_INVALID`` outputs from edge B + 1 are dropped.
   * - shadow write
     - ``coef_we`` sampled at edge W writes the shadow bank at W + 1, gate open or not
   * - commit
     - ``coef_commit`` sampled at edge P switches the active bank on the first gated edge S at or
       after P + 2 that forms a decimator output. ``coef_ack`` toggles after S. The output formed at
       S is the first whose FIR result uses the new bank in full, and it is written at S + 12. A
       commit that arrives while another is pending is counted and switches at the next boundary,
       so each counted commit is acknowledged once. The count holds three, and a commit that
       finds three pending is not counted and not acknowledged.
   * - snapshot read
     - ``snap_rd_en`` and ``snap_rd_addr`` registered at core edge 1, SRAM read at edge 2, data
       register at the macro output loaded at edge 3. ``snap_rd_data`` holds between reads.

.. list-table:: rsu_fe resets
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect at the ports
   * - ``adc_rst_n`` low
     - ``snap_wcount_gray`` and ``coef_ack`` are 0, both banks take the default coefficients, the
       write count is 0. Coefficient strobes are ignored.
   * - ``core_rst_n`` low
     - ``snap_rd_data`` is 0 and reads are ignored. The SRAM keeps its contents.
   * - ``fe_clear`` high
     - the write count, the Gray count and both banks hold. The top issues no coefficient strobe
       until ``fe_clear`` has been low for one cycle.
