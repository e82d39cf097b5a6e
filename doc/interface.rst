Egret-CET interface
===================

Egret-CET takes the FFT's cells of a DVB-T2 Lite symbol in carrier order on
the cell input, and returns one equalized cell with its channel state
information for every cell on the output. Configuration words share the cell
input and their answers share the output, so every answer leaves in stream
order. This document gives what is seen at the ports and in the registers,
fully enough to verify the block from it. The arithmetic behind each output
word is given in the specification (Egret-CET design specification, section
Arithmetic).

Ports
-----

Every transfer is valid/ready and takes place in a cycle in which both are
high. A source keeps valid high and its word stable until the transfer, unless a
reset of its domain withdraws the word.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Contents
   * - ci_data
     - in
     - 24
     - in_clk
     - cell, I in bits 11:0 and Q in bits 23:12, or configuration data in bits 15:0
   * - ci_index
     - in
     - 12
     - in_clk
     - carrier index, or configuration address
   * - ci_flags
     - in
     - 6
     - in_clk
     - see Cell input flags
   * - ci_valid
     - in
     - 1
     - in_clk
     - word valid
   * - ci_ready
     - out
     - 1
     - in_clk
     - word accepted
   * - co_data
     - out
     - 24
     - core_clk
     - equalized cell, I in bits 11:0 and Q in bits 23:12, or status data
   * - co_csi
     - out
     - 8
     - core_clk
     - channel state information, 0 in status packets
   * - co_index
     - out
     - 12
     - core_clk
     - carrier index, or status address
   * - co_flags
     - out
     - 6
     - core_clk
     - see Output flags
   * - co_valid
     - out
     - 1
     - core_clk
     - word valid
   * - co_ready
     - in
     - 1
     - core_clk
     - word accepted
   * - core_clk, in_clk
     - in
     - 1 each
     -
     - clocks, asynchronous to each other
   * - core_rst_n, in_rst_n
     - in
     - 1 each
     -
     - active-low resets, asserted asynchronously
   * - scan_en, scan_mode
     - in
     - 1 each
     -
     - scan shift enable and test mode, 0 in functional operation
   * - scan_in, scan_out
     - in, out
     - 8 each
     -
     - one bit for each scan chain

Pin order
---------

All data ports lie on the west edge in the order of the neighboring
demodulator core, from south to north, each bus least significant bit first:

.. list-table::
   :header-rows: 1

   * - Position from south
     - Pins
   * - 0 to 1
     - ci_valid, ci_ready
   * - 2 to 7
     - ci_flags[0] to ci_flags[5]
   * - 8 to 19
     - ci_index[0] to ci_index[11]
   * - 20 to 43
     - ci_data[0] to ci_data[23]
   * - 44 to 45
     - co_valid, co_ready
   * - 46 to 51
     - co_flags[0] to co_flags[5]
   * - 52 to 63
     - co_index[0] to co_index[11]
   * - 64 to 71
     - co_csi[0] to co_csi[7]
   * - 72 to 95
     - co_data[0] to co_data[23]

Clocks, resets and scan ports lie on the south edge, from west to east:
core_clk, core_rst_n, in_clk, in_rst_n, scan_mode, scan_en, scan_in[0] to
scan_in[7], scan_out[0] to scan_out[7].

Cell input flags
----------------

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - symbol start
     - first cell of a symbol, index 0
   * - 1
     - symbol end
     - last cell of a symbol, index Kmax
   * - 2
     - frame start
     - first cell of a frame's first symbol, read with symbol start
   * - 3
     - continual pilot
     - the cell is a continual pilot
   * - 4
     - configuration
     - the word is a configuration word, not a cell
   * - 5
     - PN chip
     - the frame PN chip of the symbol, read with symbol start

Output flags
------------

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning in a cell word
     - Meaning in a status packet
   * - 0
     - symbol start
     - as on the input
     - packet kind, bit 0
   * - 1
     - symbol end
     - as on the input
     - packet kind, bit 1
   * - 2
     - frame start
     - as on the input
     - 0
   * - 3
     - pilot
     - reference pilot or continual pilot
     - 0
   * - 4
     - status
     - 0
     - 1
   * - 5
     - decided
     - the cell's decision was weighted into the estimate
     - 0

Cell stream
-----------

The source sends at most one word in eight in_clk cycles. A symbol is every
active carrier from index 0 to Kmax in ascending order. Kmax follows from the
FFT size and the carrier mode:

.. list-table::
   :header-rows: 1

   * - FFT size
     - Normal carriers
     - Extended carriers
   * - 2K
     - 1704
     - 1728
   * - 4K
     - 3408
     - 3456

The core checks the order of every cell. A cell is out of order when it has
symbol start and an index other than 0, has no symbol start and an index that
is not one above the previous cell's, has symbol start although the previous
symbol has not ended, has no symbol start although the previous symbol has
ended, or has symbol end at an index other than Kmax, or none at Kmax. An
out-of-order cell ends the current symbol, the core sends a loss report in
place of its output word, and it drops every cell up to the next cell that has
frame start, symbol start and index 0 and is otherwise in order. The
out-of-order cell itself is dropped, even when it has frame start. That next
cell restarts acquisition. A cell with frame start also starts a new frame at
any other time, and its symbol counts as symbol 0 of the frame. Configuration
words are never dropped and take no part in the order check.

Every cell that the core does not drop gives exactly one output cell word, with
its own index and flags. Output words leave in the order of the input words
that caused them.

With co_ready high and the source within its rate, the core takes a word from
the FIFO within 30 core cycles of the in_clk edge that accepted it, and the
word's output leaves within 86 core cycles of that edge. Both bounds include a
restart's coefficient load, which holds the restarted symbol's first cell for
17 cycles and the words behind it. Without a restart the core takes a word
within 13 core cycles and its output leaves within 69.

Configuration
-------------

A word with the configuration flag is a configuration word. ci_index[11] is 0
for a write and 1 for a read request, and ci_index[10:0] is the register
address. A write carries its value in ci_data[15:0], and bits 23:16 are
ignored. A read request sends back one status packet (kind 0) whose co_index
is the request's ci_index and whose co_data[15:0] holds the value, with bits
23:16 at 0. A read of an address that holds no register returns 0, and a write
to it is ignored. Bits that a working register does not define are ignored on
a write and read as 0. Other flags of a configuration word are ignored.

The working registers take effect at the next symbol start. A write goes to the
written copy at once, and the written copy of every working register is loaded
into the active copy when the next cell with symbol start enters the core. A
read returns the written copy. A change of the FFT size, the carrier mode or
the pilot pattern at that symbol start restarts acquisition.

The class tables (time coefficients, thresholds and interpolator coefficients)
have one copy. Each symbol's interpolator coefficients and time coefficients
are loaded during the symbol before it, in the slots of that symbol's cells 16
to 31: the time coefficients (A1, A2 and B of the class, and the four FRAME
coefficients) in the slot of cell 16, and interpolator word m (0 to 15) in the
slot of cell 16 + m. A write that enters before that slot is
seen by the next symbol, and a later one from the symbol after it. The
thresholds are read at each symbol end, and a write that enters before the
symbol end cell is seen there. After a restart the core loads the default
classes' coefficients before the restarted symbol's first cell, which delays
that cell by up to 24 core cycles.

Working registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset value
     - Meaning
   * - 0x000
     - MODE
     - [0] FFT size (0 2K, 1 4K), [1] extended carriers, [4:2] pilot pattern
       (0 to 7 for PP1 to PP8), [6:5] constellation (0 QPSK, 1 16-QAM,
       2 64-QAM, 3 256-QAM), [7] rotated constellation
     - 0x0001
     - 4K, normal carriers, PP1, QPSK, not rotated
   * - 0x001
     - FRAME
     - [11:0] frame length in symbols, P2 symbols included, [12] frame
       closing symbol present
     - 0x0040
     - 64 symbols, no closing symbol
   * - 0x002
     - ACQUISITION
     - [3:0] symbols added to Dy before decisions are used
     - 0x0002
     - decisions from symbol Dy + 2 after a restart
   * - 0x003
     - CSI_FLOOR
     - [7:0] least CSI output value at which a decision is used
     - 0x0008
     -
   * - 0x004
     - MIN_TERMS
     - [11:0] least term count for a class change
     - 0x0020
     -
   * - 0x005
     - DEFAULT_CLASS
     - [3:0] Doppler class, [7:4] delay-spread class, [8] FIXED
     - 0x0000
     - classes after a restart, and with FIXED set the classes of every
       symbol (see Fixed classes)

Class tables
~~~~~~~~~~~~

All coefficients are signed with 14 fraction bits (Q2.14) and all thresholds
unsigned with 15 fraction bits (Q1.15). The tables have no reset value except
where given.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Reset value
     - Meaning
   * - 0x006, 0x007
     - FRAME_A1_0, FRAME_A2_0
     - 0x4000, 0x0000
     - a1 and a2 in a frame's symbol 0
   * - 0x008, 0x009
     - FRAME_A1_1, FRAME_A2_1
     - 0x4000, 0x0000
     - a1 and a2 in a frame's symbol 1
   * - 0x010 + d
     - A1[d]
     - 0x4000
     - a1 of Doppler class d (0 to 15)
   * - 0x020 + d
     - A2[d]
     - 0x0000
     - a2 of Doppler class d
   * - 0x030 + d
     - B[d]
     - 0x2000
     - b of Doppler class d
   * - 0x040 + j
     - DOPPLER_THRESHOLD[j]
     - 0x0000
     - threshold j (0 to 14) on the symbol-lag correlation
   * - 0x050 + j
     - LAG2_THRESHOLD[j]
     - 0x0000
     - threshold j on the carrier-lag correlation at lag 2
   * - 0x060 + j
     - LAG3_THRESHOLD[j]
     - 0x0000
     - threshold j on the carrier-lag correlation at lag 3
   * - 0x400 + 32·f + 16·p + t
     - TAP[f][p][t]
     - none
     - interpolator tap t (0 to 15) of phase p for delay-spread class f

The interpolator taps stand two to a word in the coefficient memory, with tap
2m in bits 15:0 and tap 2m + 1 in bits 31:16 of word 16·f + 8·p + m. A write
to an even tap goes to a holding register, and a write to the odd tap above it
writes the whole word with the holding register's value. An even tap must
therefore be written just before its odd neighbor, with no other tap write
between them. A read of a tap reads its half of the word. Taps from TAPS to 15
of each phase are stored and read back, but not used.

Fixed classes
~~~~~~~~~~~~~

Release 1.2 adds bit 8 of DEFAULT_CLASS, FIXED, which fixes the classes of
every symbol at those of DEFAULT_CLASS. Its reset value is 0, it reads back as
written, and like every working register it takes effect at the next symbol
start. In release 1.1 the bit is not stored and reads 0, so a write of ones
that release 1.1 ignored (0xb7b6, for example) sets FIXED in release 1.2. While FIXED is clear the classes are selected as in release 1.1. While
it is set, every symbol uses the time coefficients of Doppler class
DEFAULT_CLASS[3:0] and the interpolator coefficients of delay-spread class
DEFAULT_CLASS[7:4], once the latency below has passed, and its symbol report
gives these classes as used and as next. The estimator keeps accumulating its
correlations and term counts and keeps updating the symbol-lag average, but the
classes that it selects are replaced by the fixed ones. Setting or clearing
FIXED does not restart acquisition, because a restart still follows only from
the FFT size, the carrier mode and the pilot pattern. When FIXED clears,
selection resumes from the fixed classes, and a class changes only when its
term count reaches MIN_TERMS, as always.

For a symbol m, D(m) denotes the two classes in the active copy of
DEFAULT_CLASS, F(m) its FIXED bit, and S(m) the classes selected after the end
of symbol m. The latency follows from three rules:

* In the load slots of symbol m (cells 16 to 31) the coefficients of symbol
  m + 1 are loaded, those of D(m) if F(m) is 1 and those of S(m − 1) otherwise.
* After the end of a symbol with F(m) = 1, S(m) = D(m). After a symbol with
  F(m) = 0, S(m) is selected from S(m − 1) as in release 1.1.
* The report of symbol m gives as next D(m) if F(m) is 1 and S(m − 1)
  otherwise, which symbol m + 1 uses unless it restarts. Its used classes are
  the next classes of the report of symbol m − 1.

A restart is unchanged from release 1.1. The restarted symbol R loads the
coefficients of D(R), S is set to D(R), and both classes of R's report are
D(R). The symbols R and R + 1 therefore use DEFAULT_CLASS whatever FIXED is.

In the table below, s is the symbol in which a write enters the core. A write
reaches the active copy at the start of symbol s + 1 wherever it enters in s,
and a write that enters after the end cell of s and before the first cell of
s + 1 counts in s.

.. list-table::
   :header-rows: 1

   * - Case
     - Coefficients
     - Symbol reports
   * - FIXED set by a write in symbol s before its cell 16
     - s + 1 uses S(s − 1), and s + 2 is the first symbol that uses the
       fixed classes
     - s + 1 gives the fixed classes as next, s + 2 as used and next
   * - FIXED set by a write in symbol s after its cell 31
     - as above, first fixed symbol s + 2
     - as above
   * - FIXED set by the configuration word that directly follows the end cell
       of symbol s
     - as above, first fixed symbol s + 2
     - the report of s is unchanged, and s + 1 gives the fixed classes as next
   * - DEFAULT_CLASS[7:0] changed by a write in symbol s while FIXED stays set
     - s + 1 uses the former fixed classes, and s + 2 is the first symbol that
       uses the new ones
     - s + 1 gives the new classes as next
   * - FIXED cleared by a write in symbol s
     - s + 1 and s + 2 use the fixed classes D(s), and s + 3 is the first
       symbol that uses selected classes, S(s + 1), which start from D(s)
     - s + 1 gives D(s) as next, s + 2 gives S(s + 1) as next
   * - a restart R (FFT size, carrier mode or pilot pattern changed, or the
       frame start after dropping) with FIXED set in R's active copy
     - R, R + 1 and every later symbol while FIXED stays set use the fixed
       classes
     - every report gives the fixed classes as used and next
   * - a core reset with FIXED set
     - FIXED and both classes return to 0. Until DEFAULT_CLASS is written
       again, the restarted symbol R and R + 1 use classes 0 and R + 2 uses
       S(R), as in release 1.1
     - as in release 1.1, and DEFAULT_CLASS reads 0
   * - an input reset alone with FIXED set
     - DEFAULT_CLASS is kept, and the symbol restarted at the next frame
       start and every later one while FIXED stays set use the fixed classes
     - every report gives the fixed classes as used and next, and
       DEFAULT_CLASS reads back with bit 8 set

Loss count
~~~~~~~~~~

Release 1.5 adds LOSS_COUNT, a status register at the free address 0x00F that
counts the loss reports sent by the core. In release 1.4 and every release
before it, 0x00F holds no register, so a read of it returns 0 and a write to it
is ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset value
     - Meaning
   * - 0x00F
     - LOSS_COUNT
     - [7:0] loss reports, [15:8] 0
     - 0x0000
     - loss reports of either cause since the last core reset or write to
       0x00F, up to 255

LOSS_COUNT has no written or active copy. A read returns the live count, and a
symbol start leaves it unchanged. Each loss report adds one, whether its cause
is an input reset (1) or an out-of-order cell (2), and at 255 the count stays
until it is cleared. A write to 0x00F clears it, whatever the value written. Only the
full address reaches the register: a write clears it when ci_index is exactly
0x00F and a read request returns it when ci_index is exactly 0x80F, so the
addresses that differ from 0x00F in any one bit (0x00E, 0x08F and 0x40F, for
example) and 0x010 keep their own meaning, and a read never clears the count.

The count follows stream order. A read of 0x00F returns the number of loss
reports that leave on the output ahead of the read's own status packet, counted
from the later of the last core reset and the last write to 0x00F that the core
carried out ahead of the read, up to 255. The count includes every loss report
ahead of the read, also the report of an out-of-order cell that is the word just
before the read, which may still be in the core's pipeline when the read is
answered.

A word takes its place in this order only if the core carries it out. The core
carries out every word that it takes from the FIFO before a reset reaches it,
and sends that word's outputs ahead of an input reset's loss report. A word
still in the FIFO when the core flushes it is discarded, so a discarded write
clears nothing and a discarded read request is not answered. Because the core
sees in_rst_n through its synchronizer, a word accepted just before in_rst_n
falls may be carried out or discarded, and either outcome is correct. The
resets act on the count as follows:

* core_rst_n alone clears LOSS_COUNT and sends no loss report.
* in_rst_n alone keeps LOSS_COUNT. Its loss report (cause 1), which is sent
  unless the core was already dropping cells, counts like any other.
* Both together clear LOSS_COUNT and send no loss report.

In test mode the count's flip-flops follow the rules of the other core
registers with a reset value (Egret-CET design specification, section Test
modes). They are core_clk scan flip-flops, a capture pulse updates them from the
loaded state as in functional operation, and a slow capture pattern that pulses
core_rst_n clears them.

In the table below, N is the count before the words listed. The outcome
holds for a loss report of either cause.

.. list-table::
   :header-rows: 1

   * - Stream positions
     - Outcome
   * - an out-of-order cell, then a write to 0x00F
     - the write clears the cell's report, and a read after both returns 0
   * - a write to 0x00F, then an out-of-order cell
     - a read after both returns 1
   * - an out-of-order cell, then a read of 0x00F
     - the read returns N + 1
   * - a read of 0x00F, then an out-of-order cell
     - the read returns N, and the next read N + 1
   * - a read of 0x00F that the core takes before an input reset reaches it
     - the read returns N and its answer leaves ahead of the loss report, so
       the next read returns N + 1
   * - a write to 0x00F, then a read of 0x00F, both taken by the core before an
       input reset reaches it
     - the read returns 0, and a read after the reset returns 1
   * - a write to 0x00F still in the FIFO when an input reset flushes it
     - the write clears nothing, and a read after the reset returns N + 1
   * - a read of 0x00F still in the FIFO when an input reset flushes it
     - the read is not answered, and a read after the reset returns N + 1
   * - a read of 0x00F as the first word after an input reset
     - the read returns N + 1, or N if the core was dropping cells
   * - a write or read of 0x00F accepted in the in_clk edges after core_rst_n
       falls, or still in the FIFO at the core reset
     - the flush discards it, so the write clears nothing and the read is not
       answered, and the count runs from 0 after the reset
   * - more than 255 loss reports
     - the count stays at 255, and bits 15:8 read 0
   * - a symbol start, a restart after a pattern change, or a write to any
       other address, between two reads of 0x00F
     - both reads return the same count if no loss report comes between them

Status packets
--------------

A status packet has co_flags[4] set and its kind in co_flags[1:0], and
co_csi is 0.

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - co_index
     - co_data
     - Sent
   * - 0
     - read answer
     - the request's ci_index
     - [15:0] value
     - for each read request, in stream order
   * - 1
     - symbol report
     - Kmax
     - [3:0] Doppler class used, [7:4] delay-spread class used, [11:8] Doppler
       class for the next symbol, [15:12] delay-spread class for the next
       symbol, [16] acquisition (n < Dy + ACQUISITION in the symbol, whatever
       its type and constellation), [18:17] symbol type (0 data, 1 P2,
       2 frame closing), [23:19] 0
     - after the output cell of each symbol end
   * - 2
     - loss report
     - index of the out-of-order cell, or 0 for an input reset
     - [1:0] cause (1 input reset, 2 out-of-order cell), [23:2] 0
     - when a symbol is lost

Resets
------

Each domain has its own reset, asserted asynchronously and released on its own
clock through a synchronizer. Each domain also sees the other's reset, through
a two-stage synchronizer on its own clock, as a level that asserts and releases
on that clock. Every reset must be held asserted for at least 8 cycles of
in_clk and 8 cycles of core_clk, which covers the two-stage synchronizers and
the release stage of each domain. The FIFO is flushed after the release, and
ci_ready rises again within 40 in_clk cycles of the later release: 9 to 12
cycles when the resets overlap fully, and up to 40 when they overlap so
briefly that only one domain sees both asserted, so that only its pointer
clears and the flush walks up to 31 Gray codes.
In shift mode the resets come straight from their ports.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - core_rst_n alone
     - The core pipeline, the output buffer and every working register and
       table with a reset value return to reset. co_valid is low during the
       reset. The FIFO is emptied by moving its read pointer up to the
       synchronized write pointer, and ci_ready is low until the FIFO is empty
       and the core is out of reset. After the reset the core drops cells up to
       the next frame start and then starts acquisition. No loss report is sent.
       The interpolator taps and the even-tap holding register keep their
       values, and a tap write that the core took before the reset is carried
       out whole or not at all.
   * - in_rst_n alone
     - The FIFO's write side returns to reset, and the words in the FIFO are
       discarded. ci_ready is low during the reset and until the FIFO is empty.
       The core sends a loss report (cause 1) after the output of every word it
       had already taken, unless it was already dropping cells, and drops
       cells up to the next frame start. Configuration is kept.
   * - both together
     - Both of the above. Each FIFO pointer resets only while its own domain
       sees both resets asserted, and the flush then brings the read pointer
       to the write pointer. No loss report is sent.

No port accepts a transfer while the logic behind it is in reset: ci_ready is
low while either domain is in reset and until the FIFO is empty again, and
co_valid is low while the core is in reset. ci_ready falls at once with
in_rst_n, but it sees core_rst_n through the write side's synchronizer, so it
can stay high for up to three in_clk edges after core_rst_n falls. A word
accepted in those edges is discarded by the flush, as every word in the FIFO
is. The first word offered in the first cycle in which ci_ready is high again is
accepted as usual.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a register write in the middle of a symbol
     - written copy at once, active from the next symbol start
   * - a write to a class table before and after the load slots of a symbol
     - seen by the next symbol if it enters before the load slot, else by the
       one after it (see Configuration)
   * - a threshold write and a symbol end
     - seen at that symbol end if it enters before the symbol end cell
   * - a read request and a symbol report
     - in stream order: a request after the symbol end cell is answered after
       the symbol report
   * - a tap read or write and the coefficient load
     - both use the coefficient memory's single port in different cycles of
       their own slots, so neither waits, and the order is that of the stream
   * - a write of DEFAULT_CLASS and the coefficient load of a symbol
     - the write acts from the next symbol start wherever it enters the
       symbol, so the first symbol to follow it is two symbols on (see Fixed
       classes)
   * - a read request of a working register after a write to it
     - returns the written value, even before it is active
   * - a read of an even tap between its write and the odd tap's write
     - returns the memory's old value, because the new one is still in the
       holding register
   * - an input reset and a word in the FIFO
     - the word is discarded, and a read request in it is not answered
   * - a reset that falls as a word is accepted or taken
     - the word is accepted whole or not at all, and no word is taken twice
   * - a loss report and a read or write of LOSS_COUNT
     - in stream order (see Loss count)
