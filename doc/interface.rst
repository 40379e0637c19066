Interface
=========

Andijan-SPU holds one sorted dictionary page of 4,096 entries of 16 bytes,
answers bound lookups against it with codes, and filters a stream of 16-bit
codes against four code ranges into a bitmap. This document gives everything
that can be seen at the block's ports and registers. A testbench written from
it alone must be able to predict every result.

Conventions
-----------

Byte 0 of a 16-byte string is its first character and sits in the most
significant byte of a 128-bit word (bits 127:120). Strings compare as
unsigned 128-bit numbers, which is the byte order of the page. A page is a
sequence of 4,096 such words in non-decreasing order. The code of an entry is
its position in the page, from 0 to 4,095. Results for a page that is not in
order are not specified.

A transfer on a valid/ready port happens at a rising edge of its clock at
which both valid and ready are high. Every port of the core is timed on
``clk`` and every AHB-Lite port on ``hclk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - Register bus clock, 500 MHz, asynchronous to ``clk``; it may run at
       any frequency up to that of ``clk``, and only the wait states change
   * - ``hresetn``
     - in
     - 1
     - async
     - Register bus reset, active low
   * - ``dict_tvalid``, ``dict_tready``
     - in, out
     - 1, 1
     - clk
     - Dictionary load handshake (AXI4-Stream slave)
   * - ``dict_tdata``
     - in
     - 128
     - clk
     - One page entry
   * - ``dict_tlast``
     - in
     - 1
     - clk
     - Last entry of a page
   * - ``lkup_valid``, ``lkup_ready``
     - in, out
     - 1, 1
     - clk
     - Lookup handshake
   * - ``lkup_data``
     - in
     - 160
     - clk
     - Lookup request, see `Lookups`_
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - clk
     - Result handshake
   * - ``res_data``
     - out
     - 48
     - clk
     - Lookup result, see `Results`_
   * - ``code_tvalid``, ``code_tready``
     - in, out
     - 1, 1
     - clk
     - Code stream handshake (AXI4-Stream slave)
   * - ``code_tdata``
     - in
     - 256
     - clk
     - Sixteen 16-bit codes, code lane ``i`` in bits ``16*i+15:16*i``
   * - ``code_tlast``
     - in
     - 1
     - clk
     - Last beat of a code page
   * - ``code_tuser``
     - in
     - 6
     - clk
     - Page format and lane count, see `Code stream`_
   * - ``bmp_tvalid``, ``bmp_tready``
     - out, in
     - 1, 1
     - clk
     - Bitmap handshake (AXI4-Stream master)
   * - ``bmp_tdata``
     - out
     - 64
     - clk
     - Bitmap beat, see `Bitmap`_
   * - ``bmp_tlast``
     - out
     - 1
     - clk
     - Copy of the code beat's ``code_tlast``
   * - ``bmp_tuser``
     - out
     - 5
     - clk
     - Unsupported flag and lane count
   * - ``ahb_sel``, ``ahb_addr``, ``ahb_trans``, ``ahb_write``, ``ahb_size``, ``ahb_ready``, ``ahb_wdata``
     - in
     - 1, 10, 2, 1, 3, 1, 32
     - hclk
     - AHB-Lite slave inputs (HSEL, HADDR, HTRANS, HWRITE, HSIZE, HREADY, HWDATA)
   * - ``ahb_rdata``, ``ahb_readyout``, ``ahb_resp``
     - out
     - 32, 1, 1
     - hclk
     - AHB-Lite slave outputs (HRDATA, HREADYOUT, HRESP)
   * - ``scan_en``
     - in
     - 1
     -
     - Scan enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - Scan chain inputs and outputs

Dictionary load
---------------

A page is 4,096 beats. Beat ``i`` writes entry ``i`` (bank ``i / 256``, row
``i % 256``). The page is valid when exactly 4,096 beats arrive with
``dict_tlast`` on the last one. A page whose ``dict_tlast`` arrives earlier is
short, and one that has no ``dict_tlast`` on beat 4,096 is long. Both make the
page invalid. Beats of a long page after the 4,096th are accepted up to its
``dict_tlast`` and discarded.

A load and lookups never overlap:

1. The block sees ``dict_tvalid`` high while no load is in progress. From the
   next cycle ``lkup_ready`` is low.
2. Every lookup accepted before that point, including one accepted in the cycle
   in which ``dict_tvalid`` is first seen high, is answered from the old page.
   Its result enters the result queue.
3. Once no lookup is left in the block (results waiting in the result queue
   do not count), ``dict_tready`` rises and the page is written at one beat
   per cycle. ``dict_tready`` stays high until the beat with ``dict_tlast``.
4. ``lkup_ready`` rises again within four cycles after the beat with
   ``dict_tlast``, never earlier. Lookups from then on are answered from the
   new page, or with the no-page status if it is invalid.

Once ``dict_tvalid`` has been seen high the master must keep it high until the
first beat is taken, as AXI4-Stream requires. Between reset and the first
valid page every lookup gets the no-page status.

Lookups
-------

.. list-table::
   :header-rows: 1

   * - Bits of ``lkup_data``
     - Field
     - Meaning
   * - 127:0
     - literal
     - Byte 0 in bits 127:120. Bytes at and past ``length`` are ignored
   * - 132:128
     - length
     - Literal length in bytes, 0 to 16
   * - 135:133
     - op
     - Operator, see below
   * - 159:136
     - tag
     - Returned with the result

.. list-table::
   :header-rows: 1

   * - op
     - Name
     - Key ``K``
     - Bound code
   * - 0
     - lower bound
     - literal padded with 0x00 bytes
     - first code whose entry is at least ``K``
   * - 1
     - upper bound
     - literal padded with 0x00 bytes
     - first code whose entry is greater than ``K``
   * - 2
     - prefix upper bound
     - literal padded with 0xFF bytes
     - first code whose entry is greater than ``K``, which is the first
       code whose first ``length`` bytes are greater than the literal
   * - 3 to 7
     - reserved
     -
     - answered with status 1

A prefix lower bound (LIKE 'abc%') is the lower bound of the same literal.
The bound code runs from 0 to 4,096, where 4,096 means that no entry
qualifies. Lengths from 17 to 31 are answered with status 1.

Results
-------

.. list-table::
   :header-rows: 1

   * - Bits of ``res_data``
     - Field
     - Meaning
   * - 47:24
     - tag
     - The lookup's tag
   * - 23:21
     - op
     - The lookup's operator, reserved values too
   * - 20:19
     - status
     - 0 OK, 1 bad request (reserved operator or length above 16),
       2 no valid page
   * - 18
     - exact
     - See below
   * - 17:13
     - matched
     - See below
   * - 12:0
     - code
     - The bound code

With status 1 or 2 the fields exact, matched and code are zero. Status 1 is
given ahead of status 2. With status 0:

``d(E)`` is the number of leading bytes in which entry ``E`` equals ``K``
(16 when they are equal). ``matched`` is ``min(d(entry[code]), length)``,
the number of the literal's bytes that the bound's entry begins with, and 0
when the code is 4,096.

``exact`` is, for the lower bound, ``entry[code]`` equal to ``K`` (the
literal is in the page). For the upper bound it is ``entry[code-1]`` equal to
``K`` (the literal is in the page). For the prefix upper bound it is
``d(entry[code-1])`` at least ``length`` (some entry begins with the
literal). With code 0 the upper bounds give 0, and with code 4,096 the lower
bound gives 0.

Results leave in any order. The tag identifies them. The block holds every
result until ``res_ready`` takes it and never drops one. Once ``res_valid`` is
high, it and ``res_data`` stay unchanged until the result is taken. With ``res_ready``
low, admission of new lookups stops once the result queue is full and
``lkup_ready`` falls.

Lookup throughput
-----------------

A search runs eight steps of five cycles over one bank, and every lane runs
five searches interleaved, so a lane completes one bound every eight cycles
in steady state. The block sustains ``LANES`` bounds every eight cycles (750
bounds per thousand cycles with six lanes) with banks drawn at random, when
``lkup_valid`` and ``res_ready`` are held high. Lookups that all pick one
bank run at one bound every eight cycles. Lookups that end without a search
(status 1 or 2, code 0) leave at one per cycle.

Code stream
-----------

.. list-table::
   :header-rows: 1

   * - Bits of ``code_tuser``
     - Field
     - Meaning
   * - 5:4
     - format
     - 0 plain codes, 1 run-length encoded, 2 and 3 reserved
   * - 3:0
     - count
     - Number of valid code lanes less one (plain), or of code-and-run
       pairs less one (run-length encoded)

In a plain beat, code lanes 0 to count are valid. The block buffers at least
128 beats ahead of the filter and takes one beat per cycle while the buffer
has room.

A run-length encoded beat holds count + 1 code-and-run pairs, for a count of
0 to 7, and pairs above the count are ignored. The run field holds the length
of the run less one, so every pair stands for 1 to 65,536 copies of its code.

.. list-table::
   :header-rows: 1

   * - Bits of ``code_tdata``
     - Field
     - Meaning
   * - ``32*j+15:32*j``
     - code
     - Code of pair ``j``, for ``j`` from 0 to 7
   * - ``32*j+31:32*j+16``
     - run
     - Run length less one

A page is the sequence of beats up to and including the beat with
``code_tlast``.

Bitmap
------

For each plain beat the block sends one bitmap beat in the same order.
``bmp_tdata`` bit ``16*p + i`` is 1 when code lane ``i`` is valid and
``lo[p] <= code[i] < hi[p]`` for the active range of predicate ``p``
(unsigned 16-bit compares). ``bmp_tuser[4]`` is 0 and ``bmp_tuser[3:0]`` is
the beat's count. ``bmp_tlast`` equals the beat's ``code_tlast``.

This revision does not decode run-length encoded pages. A beat with format
1, 2 or 3 gives one bitmap beat of zeros with ``bmp_tuser[4]`` set,
``bmp_tuser[3:0]`` equal to the count field and ``bmp_tlast`` equal to the
beat's ``code_tlast``.

With ``bmp_tready`` high the block sends one bitmap beat per cycle. With it
low the code buffer fills, and ``code_tready`` falls when it is full.

Run-length decoding
~~~~~~~~~~~~~~~~~~~

The base revision answers every run-length encoded beat as unsupported. The
final revision decodes run-length encoded pages ahead of the filter. The
pairs of a page are expanded in order into one sequence of codes, and that
sequence is packed into decoded beats of sixteen codes across code beat
boundaries. Each decoded beat is filtered as a plain beat with its count.
Every decoded beat of a page except the last and one closed by a plain or
unsupported beat holds sixteen codes (``bmp_tuser`` equal to 15). The last
holds the remaining 1 to 16 codes, has ``bmp_tuser[3:0]`` equal to their
number less one, and carries ``bmp_tlast``. ``bmp_tuser[4]`` is 0 on every decoded beat. Every pair adds
at least one code, so the beat with ``code_tlast`` always leaves a decoded
beat to carry ``bmp_tlast``.

For example, a page of two code beats, the first with the single pair (code
A, run field 19) and the second with the single pair (code B, run field 11)
and ``code_tlast``, gives two bitmap beats. The first holds sixteen codes A.
The second holds four codes A and twelve codes B, and has ``bmp_tuser`` equal
to 15 and ``bmp_tlast`` set.

A plain or unsupported beat first closes any codes gathered from earlier
run-length encoded beats of its page into a decoded beat of 1 to 16 codes
without ``bmp_tlast``, and is then answered as on its own. Codes after it
start a new decoded beat.

The block decodes at most sixteen codes per cycle. With ``bmp_tready`` high
it takes a code beat or sends a decoded beat in every cycle in which it holds
codes, apart from one cycle before it closes a partial decoded beat ahead of
a plain or unsupported beat. A page of N code beats that gives M bitmap beats
therefore passes in at most N + M cycles.

Registers
---------

The registers sit behind the AHB-Lite port and live in the core clock. Every
register is 32 bits wide and word aligned. ``ahb_size`` must be 2 (word) and
``ahb_addr[1:0]`` zero, or the access gets an ERROR response and has no
effect. Unmapped addresses and bits that the table does not list read zero
and ignore writes, and writes to read-only registers complete with OKAY and
no effect. A write has taken effect in the core before its OKAY response ends,
and a read returns the register's value in a core cycle after the address
phase.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - STATUS
     - RO
     - 0
     - [0] page valid (cleared when ``dict_tready`` first rises for a new
       page, set when a valid page ends), [1] page load pending or in
       progress, [2] commit pending, [3] some bind side armed
   * - 0x004
     - COMMIT
     - WO
     - 0
     - Writing 1 to bit 0 requests a commit. Reads 0
   * - 0x008
     - BIND_ERROR
     - R/W1C
     - 0
     - Bit ``2*p`` is predicate ``p``'s low side, bit ``2*p+1`` its high
       side. Set when an armed side meets a result with status other than 0
   * - 0x040 + 0x10*p
     - LO[p]
     - RW
     - 0
     - [15:0] shadow lower limit of predicate ``p``
   * - 0x044 + 0x10*p
     - HI[p]
     - RW
     - 0
     - [15:0] shadow upper limit (exclusive)
   * - 0x048 + 0x10*p
     - BIND_LO[p]
     - RW
     - 0
     - [23:0] tag, kept when the side disarms, [31] armed. Writing with bit
       31 set arms the side
   * - 0x04C + 0x10*p
     - BIND_HI[p]
     - RW
     - 0
     - As BIND_LO, for the upper limit
   * - 0x080 + 0x8*p
     - ACTIVE_LO[p]
     - RO
     - 0
     - [15:0] lower limit in use by the filter
   * - 0x084 + 0x8*p
     - ACTIVE_HI[p]
     - RO
     - 0
     - [15:0] upper limit in use by the filter

Ranges, binds and commit
------------------------

Software writes a predicate's shadow limits directly, or arms a bind side
with the tag of a lookup. When a result leaves on the result port (a transfer
with ``res_valid`` and ``res_ready``) every armed side whose tag equals the
result's tag acts on it in that cycle. With status 0 the side's shadow limit
takes the result's code, zero-extended, and the side disarms. With any other
status the limit is unchanged, the side's BIND_ERROR bit is set, and the side
disarms. A result that left before its side was armed loads nothing.

A direct write to LO[p] or HI[p] disarms that side. When a register write to
a side (LO, HI, BIND_LO or BIND_HI) and a result for that side meet in the
same core cycle, the write takes effect and the result neither loads nor sets
an error bit. Writing BIND_LO or BIND_HI with bit 31 clear disarms the side.
When an error result sets a BIND_ERROR bit in the cycle in which software
clears it, the bit stays set.

A commit copies the four shadow ranges to the active set. It waits until no
side is armed and the filter is at a page boundary, which holds after reset
and after a beat with ``code_tlast`` has been filtered, until the next beat is
filtered. A commit is therefore never held up by an idle code stream between
pages or before the first beat after reset. One written in mid page waits for
that page's last beat, however long the stream pauses. At a page boundary a
ready commit is copied in the cycle after it becomes ready, which is the cycle
of the COMMIT write or of the transfer of the result that disarms the last
armed side. The copy then takes
one cycle in which no beat is filtered, so that every beat of a page uses one
range set. STATUS bit 2 is set from the write of COMMIT until the copy. A
COMMIT write that arrives in the cycle of a copy leaves a second commit
pending. Writes to the shadow registers while a commit is pending are included
in it if they arrive before the copy.

A result with a status other than 0 does not cancel a pending commit. Once no
side is armed, the commit copies the shadow limits as they stand, with the old
limit on every side that failed, and BIND_ERROR shows which sides those are.
To keep a partly loaded set out of the filter, software waits for STATUS bit 3
to clear and reads BIND_ERROR before it writes COMMIT.

AHB-Lite transfers
------------------

Transfers with ``ahb_trans`` of 2 (NONSEQ) or 3 (SEQ) and ``ahb_sel`` high
are taken when ``ahb_ready`` is high. ``ahb_ready`` is the ready of the slave
that owns the current data phase, and ``ahb_readyout`` is low only in the
data phase of a transfer to this block. IDLE and BUSY transfers get a zero
wait state OKAY. Each register access crosses to the core clock and back
through two-flop synchronizers, so its wait states depend on the clock ratio:
at most 7 ``hclk`` cycles plus 9 ``clk`` cycles, which is eleven at the nominal
clocks. The most is taken by an access that follows another with no idle cycle
while every synchronizer resolves one edge late; with none late the bound is 5
``hclk`` plus 7 ``clk`` cycles (eight at the nominal clocks), and an access
that meets an idle handshake takes at most 5 ``hclk`` plus 5 ``clk`` cycles. Write data is taken in the data phase.

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the register bus domain.
Each is asserted asynchronously and released through two flops in its own
clock. The register bus domain leaves reset on the second rising edge of
``hclk`` after ``hresetn`` rises, and the core domain on the fourth rising
edge of ``clk`` after ``rst_n`` rises, because the core reset is distributed
through two more register stages. Each reset must be held for at least four cycles of
``hclk`` so that the other domain sees it, and ``hresetn`` must then stay high
for at least two. ``hclk`` may stop while no register access is open; it
must run for the cycles that every reset needs.

While the core is in reset, ``lkup_ready``, ``res_valid``, ``dict_tready``,
``code_tready`` and ``bmp_tvalid`` are low, from the moment ``rst_n`` falls.
``code_tready`` rises one cycle after the core leaves reset.
The core reset clears the page (no valid page), the result queue, every
search, the code buffer, the bitmap pipeline, the shadow and active ranges,
the binds, BIND_ERROR and any pending commit. The register bus keeps working.
An access started while the core is in reset, or waiting for the core when
the core reset is seen, ends with the two-cycle ERROR response
(``ahb_readyout`` low then high, ``ahb_resp`` high in both cycles) and has no
effect. The bus side sees the core reset through a two-flop synchronizer in
``hclk``. An access that is open when ``rst_n`` falls ends with ERROR, or
completes normally if the core had already made it, and a read then returns
the value from before the reset. An access whose address phase comes after
``rst_n`` falls and before the core leaves reset ends with ERROR, apart from a
transfer held after a bus reset. An access
whose address phase comes less than eight ``hclk`` cycles after the core
leaves reset may still end with ERROR, and then has no effect. Every later
access completes normally.

While ``hresetn`` is low the register bus is idle with ``ahb_readyout`` high
and ``ahb_resp`` low, as AHB-Lite requires, from the moment it falls and
before any edge of ``hclk``. Every master must drive
``ahb_trans`` IDLE while ``hresetn`` is low, as AHB-Lite also requires,
because a transfer that the block sees while its bus domain is still in reset
is taken as one that follows the release. The core domain keeps its state and
traffic. An access that was in progress when ``hresetn`` falls gets no
response, and its write has either taken effect whole or had no effect. No
other register changes.

A transfer is taken from the first rising edge of ``hclk`` after ``hresetn``
rises, although the bus domain leaves reset only on the second. It is held in
wait states until the synchronizers have settled, which adds at most three
``hclk`` cycles, and then ends with ERROR and no effect if the core is still
seen in reset at that point, and completes normally otherwise.

After either reset ends, the first transfer on any stream or lookup port is
taken normally in the first cycle in which its valid and ready are both high.
On the AHB-Lite port the first transfer after either reset is taken in its
first cycle and answered as stated above.

Scan
----

``scan_en`` high shifts the 16 chains from ``scan_in`` to ``scan_out`` on the
rising edge of both clocks, which the tester drives as one clock at 100 MHz.
Every register is on a chain apart from the reset and crossing synchronizers.
The chains are not of equal length to the bit, and the length of each is
given in the run records of the layout that stitched them.
