Specification
=============

Andijan-SPU is the dictionary string-predicate unit of one slice of a
columnar analytics accelerator. The accelerator tiles 32 slices, one for each
HBM3E pseudo-channel. The core clock of 1.0 GHz follows the channel rate,
because a 32-byte code beat per cycle matches 32 pins at 8.0 Gb/s.

The block holds one dictionary page of 4,096 sorted, order-preserving entries
of 16 bytes. The code of an entry is its position in the page. The block
answers bound lookups against the page with codes, and it filters a stream of
16-bit codes against four code ranges into a bitmap. A lookup carries a
literal of up to 16 bytes, its length, an operator and a tag. A fence compare
against the first entry of each of the 16 banks picks the one bank that holds
the bound, and a search lane then finds the bound inside that bank by an
eight-step binary search. Software can bind the bounds of lookups to the four
ranges of the filter, which then marks every code of a page that falls in a
range. Each search step is a 16-byte compare with first-difference detection,
which serves both LIKE prefixes and range bounds.

The block is implemented flat as one hardened level, ``spu``, on ASAP7. What
is seen at its ports and registers is specified in the Interface document,
and this specification does not repeat it.

Revisions
---------

Two revisions share one outline and one pin placement. The base revision
answers every beat of a run-length-encoded (RLE) code page with a bitmap beat
that carries the unsupported flag. The final revision adds an RLE expander between the code
buffer and the filter. It takes up to eight code-and-run pairs per beat and
expands them to at most sixteen codes per cycle. A run field holds the run
length less one, so no pair is empty, and the codes of a page are packed into
beats of sixteen across code beats. Every bitmap beat of a decoded page
except its last therefore carries sixteen codes, whatever the split into code
beats, which gives the downstream combiner a fixed row alignment. The
Interface document gives the format in section Code stream and the rules in
section Bitmap. The final is built from the base RTL by a patch, on the base
floorplan, with the outline and every pin's layer and location frozen. The
format field of ``code_tuser`` and the unsupported flag of ``bmp_tuser`` are
present in the base, so the port list is the same in both revisions.

One sign-off configuration covers both revisions through the variable
``revision`` (``base`` or ``final``). The mode names (``func``, ``shift``),
the clock names (``clk``, ``hclk``) and the port prefixes (``code_``,
``dict_``, ``lkup_``, ``res_``, ``bmp_``, ``ahb_``, ``scan_``) are fixed,
because the specification's limits match them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Instance
     - Function
   * - ``lookup_ingress``
     - ``u_ingress``
     - Lookup port register, field checks, key padding, and the fence compare
       against the 16 fences over two cycles
   * - ``bank_arbiter``
     - ``u_arbiter``
     - Dispatch window of sixteen lookups, bank reservation by phase, and
       dispatch against the lanes' result credits
   * - ``search_lane``
     - ``g_lane[l].u_lane``, ``LANES`` of them
     - Five search contexts, the step compare with first-difference
       detection, and the next-address select
   * - ``bank_crossbar``
     - ``u_crossbar``
     - Request crossbar from the lanes to the banks, and the 128-bit return
       crossbar from the 16 banks to the lanes
   * - ``dict_bank``
     - ``g_bank[b].u_bank``, 16 of them
     - One ``sram_256x128`` with its address, write-data and output registers
   * - ``dict_loader``
     - ``u_loader``
     - Page load from the dictionary stream, bank writes, fence capture and
       page state
   * - ``result_queue``
     - ``u_results``
     - A result FIFO for each lane and one for immediate results, the result
       port, and the lane credits
   * - ``code_fifo``
     - ``u_code_fifo``
     - Code buffer of 128 beats in two ``sram_64x256``
   * - ``code_filter``
     - ``u_filter``
     - Four ranges against sixteen codes, the active ranges and their commit,
       and the bitmap port
   * - ``reg_bus``
     - ``u_regs``
     - AHB-Lite slave in ``hclk``, the request and acknowledge crossing, and
       the register file with the binds in ``clk``
   * - ``reset_sync``
     - ``u_core_reset``, ``u_bus_reset``
     - Reset synchronizers of ``clk`` and ``hclk``

Every clock gate, synchronizer and SRAM macro sits behind a wrapper
(``clock_gate``, ``reset_clock_gate``, ``reset_sync``, ``sync_2ff``,
``sram_256x128``, ``sram_64x256``). The sizes are parameters of ``spu_pkg``: ``LANES`` (6),
``BANKS`` (16), ``PHASES`` (5), ``STEPS`` (8) and ``WINDOW`` (16).

Lookup path
-----------

A lookup is taken into the ingress port register. The field checks answer a
reserved operator or a length above 16 with status 1, and a lookup without a
valid page with status 2. The key is the literal padded past its length with
0x00 bytes for the lower and upper bound and with 0xFF bytes for the prefix
upper bound. The fence compare then picks the bank in two cycles. A lookup
that needs no search (status 1, status 2, or code 0 from the fence compare)
goes to the immediate result FIFO. Every other lookup becomes a job for the
arbiter's dispatch window, which carries the key, length, operator, tag, bank
and the two fence match lengths.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Stage
     - Unit
     - Cycles
   * - Port register
     - ``lookup_ingress``
     - 1
   * - Fence compare and bank pick
     - ``lookup_ingress``
     - 2
   * - Dispatch window
     - ``bank_arbiter``
     - 1 or more, until a context and its bank are free in one phase
   * - Dispatch slot and first request
     - ``search_lane``
     - 1
   * - Eight search steps
     - ``search_lane``, ``bank_crossbar``, ``dict_bank``
     - 40
   * - Lane result register
     - ``search_lane``
     - 1
   * - Result FIFO and port register
     - ``result_queue``
     - 1 or more for a search result, since an empty lane queue hands the
       result straight to the port register; 2 or more for an immediate
       result; by the round robin and ``res_ready``

The ingress stalls when its output cannot leave, which lowers ``lkup_ready``.

Search step
-----------

A search step takes five cycles, and each lane interleaves five searches, one
in each phase. Every lane and the arbiter keep their own phase counter, the
cycle count modulo 5, reset to 0. In phase ``p`` the context ``p`` of every
lane is in its compare slot, which is cycle 5 of its step.

.. list-table::
   :header-rows: 1
   :widths: 8 28 36 28

   * - Cycle
     - Launched from
     - Work
     - Captured in
   * - 1
     - Lane request register (bank, row)
     - Request crossbar, an AND-OR over the lanes
     - Bank address register in ``dict_bank``
   * - 2
     - Bank address register
     - SRAM read
     - SRAM, at the end of the cycle
   * - 3
     - SRAM output, about 240 ps after the edge
     - Wire to the bank's pin channel
     - Channel output register in ``dict_bank``
   * - 4
     - Channel output register
     - Return crossbar, first in the wing and then in the spine
     - Lane return register
   * - 5
     - Lane return register and current key
     - Compare, first-difference pick, next-address select
     - Lane request register

The request crossbar needs no arbitration, because dispatch ensures that at
most one lane addresses a bank in any cycle. The return crossbar delays each
lane's request valid and bank through three registers to know which bank to
select in cycle 4. It is built in two levels. In each wing, a one-hot AND-OR
select for each lane picks among the wing's six outer banks (0 to 5 in the
west, 10 to 15 in the east). In the spine, a second one-hot select for each
lane picks among the west outer word, banks 6, 7, 8 and 9, and the east outer
word.

A context's state registers are written only in its compare slot, behind one
clock gate per context. A current-key register is loaded in the cycle before
each slot with the key, operator and length of the next context, so the
compare runs between two flops without a five-way context select. If timing
calls for it, one register stage of cycles 3 and 4 may move into the request
path of cycle 1, and the step stays at five cycles.

The compare of cycle 5 is the critical loop of the block. It must finish the
128-bit magnitude compare, the first-difference pick and the next-address
select within one period from the registered return.

Binary search
-------------

Each fence holds the whole 16-byte entry 0 of its bank, so 2,048 flops hold
the 16 fences. An entry is on the near side of the bound when it is below the
key for the lower bound, or not above the key for the upper and prefix upper
bounds. Every other entry is on the far side. The fence compare picks the last
bank ``b`` whose entry 0 is on the near side. When no bank qualifies, the bound
is code 0 and is returned at once, with its exact and matched fields taken
from the fence compare of bank 0. Otherwise entry 0 of bank ``b`` is on the
near side and entry 0 of bank ``b+1`` on the far side (for bank 15, the end of
the page), so the bound is one of the positions 1 to 256 of bank ``b``.
Position 256 stands for entry 0 of the next bank, or code 4,096 in bank 15. No
search ever continues into another bank.

The eight steps decide an 8-bit answer ``a`` from its most significant bit
down, and the bound code is ``256*b + a + 1``. At step ``k`` (0 to 7) the
probed row holds the bits of ``a`` decided so far, bit ``7-k`` set and the
bits below it clear. The first probe is row 128, and every probe lies in rows
1 to 255, so row 0 is never read during a search. When the probed entry ``E``
is on the far side (``E >= K`` for the lower bound, ``E > K`` for the upper
bounds), bit ``7-k`` of ``a`` is 0. Otherwise it is 1.

Let ``d(E)`` be the number of leading bytes in which ``E`` equals the key,
which the first-difference detection gives in every step. The lane keeps
``d_lo`` for the nearest entry known to be on the near side and ``d_hi`` for
the nearest entry known to be on the far side. They start from the job's two
fence values, ``d`` of entry 0 of bank ``b`` and ``d`` of entry 0 of bank
``b+1`` (0 for bank 15). A probe on the far side replaces ``d_hi`` and a probe
on the near side replaces ``d_lo``. After the eighth step the result fields
follow from them. A bound at position 256 takes its fields from the fence
value of bank ``b+1`` alone, because the search never reads that entry.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Value after the eighth step
   * - code
     - ``256*b + a + 1``
   * - matched
     - ``min(d_hi, length)``, which is 0 for code 4,096 because bank 15
       starts with ``d_hi`` at 0
   * - exact
     - Lower bound ``d_hi == 16``, upper bound ``d_lo == 16``, prefix upper
       bound ``d_lo >= length``
   * - status
     - 0

The fences hold 16 bytes rather than 8 for two reasons. An 8-byte fence does
not decide whether entry 0 of the chosen bank is on the near side, which
leaves 257 outcomes for an eight-step search and no way to return code 0
(the Design review, R1). In a page of URLs every entry begins with
"https://", all sixteen 8-byte fences are equal, and no bank pick is right for
every literal (R3). The 0xFF padding of the prefix upper bound places every
entry that begins with the literal on the near side, both for the bank pick
and for the search (R2).

Dispatch and bank reservation
-----------------------------

Bank conflicts are prevented at dispatch and never resolved by retry. A search
reads its bank in the same cycle of each of its eight steps, which is fixed by
its phase. Two searches in one phase therefore never share a bank, and a
search holds its bank in its phase for all eight steps. The reservation table
of 5 phases by 16 banks is not stored. It is the set of banks held by the lane
contexts of each phase.

In every cycle the arbiter decides the dispatch for the slot of the next
cycle. Each lane reports, from registers, whether its context of that slot
will be free (idle, or in its eighth compare), whether it will still hold a
search, and that search's bank. A context's state is final from its previous
slot on, so these outputs can be computed two cycles ahead and registered. The
busy banks of the slot are the banks of the contexts that hold. The
candidate lanes have a free context in that slot and a result credit. The
lowest-numbered candidate lane takes the oldest job in the window whose bank
is not busy. At most one dispatch is made per cycle, and it is registered, so
it reaches the lane in the slot itself. The lane writes the job into the
context and puts its first request (row 128) into the request register at the
end of that cycle. The first compare of the new search comes five cycles
later.

The window is needed for throughput. With in-order dispatch, a context whose
head lookup meets a busy bank stays empty for five cycles. With random banks
that happens in about five refills in sixteen, and the throughput falls to
about 710 bounds per kcycle (R8). A window of eight jobs was planned, on the
reasoning that a refill fails only when every job wants one of the at most
five busy banks, with a probability of (5/16)\ :sup:`8`. The window does not
hold random banks, however. Jobs for a bank that is busy in the freeing phase
stay behind while the others leave, so the window collects the jobs that
cannot go. In unit simulation eight entries lost about one refill in a
thousand and averaged 749.8 bounds per kcycle, while sixteen entries lost
none in 400,000 cycles (R14). The window therefore holds sixteen jobs. A bank serves at most
one search in each phase, five at a time, so lookups that all pick one bank
run at one bound every eight cycles.

The lanes never stall. A finished search leaves through the lane's result
register into the lane's FIFO in the result queue, and the arbiter dispatches
to a lane only while the lane holds a result credit. The credit is a
registered flag that reflects the FIFO's fill in the cycle in which the
arbiter reads it. A FIFO that grants the credit up to a fill of ``n`` must
take every result that can arrive after the flag is read:

* the ``n`` results that the flag allows,
* up to three results of searches that finish in the dispatch slot and the
  two slots before it, because the decision is made a cycle before the slot
  and a result spends a cycle in the lane's result register,
* one result from each of the five contexts that can then be active.

Each lane's FIFO holds eight results of 48 bits, so the credit is granted
only while the FIFO is empty. A credit at a fill of two would need ten
entries. The immediate FIFO
holds four results behind a valid and ready handshake, so a full immediate
FIFO stalls the ingress. The result port drains one result per cycle in round
robin over the seven FIFOs, through a registered output stage that adds no
bubble at full rate. Backpressure on ``res_ready`` stops admission and loses
nothing.

Lookup throughput
-----------------

With six lanes the block has 30 search contexts. A search takes eight steps of
five cycles, 40 cycles, and its context is refilled in the slot in which it
finishes. The block then completes 30 bounds every 40 cycles, which is 750
bounds per kcycle. In general ``LANES`` lanes give ``LANES`` bounds every
eight cycles.

At most one dispatch is made per cycle, so the six contexts of one phase are
filled in six different visits of that phase out of every eight. Once filled,
each is refilled in the visit in which it finishes, and the pattern holds.
Eight lanes would use every dispatch cycle, and the lookup port also takes at
most one lookup per cycle, so 1,000 bounds per kcycle is the ceiling of this
design.

With six lanes, 750 is both the target and the ceiling. The workload run
measures it with the figure ``FIGURE bounds_per_kcycle N``, counted over a
steady-state window of at least 4,000 cycles that is a multiple of 40 cycles,
with ``res_ready`` and ``bmp_tready`` held high and each lookup's bank drawn
uniformly at random. A window of whole search times gives an exact count, but
a single refill missed in the window lowers the figure below 750.

``LANES`` is the sizing parameter. It is set once, at the first synthesis, to
the value from 6 to 8 that comes nearest 48,000 synthesized cells in the base.
If six lanes already exceed 48,000 cells, six stay and the planned size is
corrected (R13). Fewer than six lanes would miss the throughput. Note that each
lane above six also adds 128 crossings over each wing, which the M6 budget
does not hold (see `Routing across the wings`_).

Page load
---------

A page load and searches never share a bank port. The external sequence is
given in the Interface document, section Dictionary load. Inside, the loader
sets a load pending when it sees ``dict_tvalid`` high while idle, and lowers
the ingress's accept enable from the next cycle. The search side is idle when
the ingress holds nothing, the window is empty, no dispatch is pending and
every lane is idle. Results waiting in the result queue do not count. Once the
search side is idle and the accept enable has been low for at least two
cycles, ``dict_tready`` rises from a register and stays high up to the beat
with ``dict_tlast``.

Beat ``i`` is registered with its index, then drives the write enable of bank
``i[11:8]``, the row ``i[7:0]`` and the data to the banks, and each bank
registers them once more before the SRAM write. Fence ``b`` is captured when
row 0 of bank ``b`` is written. The page is valid after exactly 4,096 beats
with ``dict_tlast`` on the last, which the loader counts rather than taking
from the index, and beats past the 4,096th are taken and not written. The page
is invalid during a load and after reset. The accept enable rises again within
four cycles after the ``dict_tlast`` beat.

Because no search runs during a load, the bank address register takes the
write row when writing and the read row otherwise. Draining every accepted
lookup before the first write keeps a lookup from being searched with one
page's bank pick in another page's banks (R4).

Filter side
-----------

The code buffer takes the code stream's beat of 263 bits (256 data bits,
``code_tlast`` and ``code_tuser``). It holds 128 beats in two single-port
64x256 SRAMs, the even beats in one and the odd beats in the other, and keeps
the 7 sideband bits of every beat in 896 flops. A write that meets a read in
the same SRAM waits one cycle in a one-beat staging register. The next write
goes to the other SRAM, so the staging register always drains, and the buffer
accepts one beat and delivers one beat in every cycle at any fill level. A
small flop buffer at the output hides the SRAM read latency. The buffer's
ready is registered and low only when the buffer is full, and in the first
cycle after reset.

The filter compares each of the sixteen codes of a beat with the four active
ranges (``lo <= code < hi``, unsigned), which takes 128 comparators of 16
bits, and registers one 64-bit bitmap beat per cycle. Code lanes above the
beat's count give 0. A beat of format 1, 2 or 3 gives a beat of zeros with the
unsupported flag. The output stage carries the bitmap backpressure with a
skid register, so that the filter keeps one beat per cycle while
``bmp_tready`` is high. The workload run reports ``FIGURE
bitmap_beats_per_kcycle N`` over the same window as the bound figure, with the
code stream sustained at full rate.

The active ranges live in the filter and the shadow ranges and binds in the
register file. The rules for binds and commits are given in the Interface
document, section Ranges, binds and commit. A commit is ready when one is
pending and no bind side is armed. The filter then copies the four shadow
ranges into the active set at a page boundary, in a cycle in which no beat is
filtered, and signals the copy for one cycle. A page boundary holds after
reset, and after a beat with ``code_tlast`` has been filtered until the next
beat is filtered. The binds watch the result port itself, so that a bound loads
only when its result has been taken, and only a result with status 0 loads a
limit (R7).

Register bus
------------

The AHB-Lite slave runs in ``hclk`` and the register file in ``clk``. One
four-phase request and acknowledge handshake is the only crossing of register
traffic. The bus side holds the address, the write flag and the write data
and raises the request. The core side sees the request through a two-flop
synchronizer, makes the access once, holds the read data and raises the
acknowledge. The bus side sees the acknowledge through a two-flop synchronizer,
ends the AHB transfer with the held read data and lowers the request, and the
core side then lowers the acknowledge. The held data cross without
synchronizers, because they are stable for the whole time that their request
or acknowledge is seen high. A new request starts only when the request and
the synchronized acknowledge are both low. An access therefore takes about
eight ``hclk`` cycles at the nominal clocks.

The bus side learns of a core reset through a third two-flop synchronizer of
the register bus's copy of the core reset (see Clocks, resets and modes),
which resets to the state "core in reset". An
access that starts while the core is seen in reset, or that waits for the core
when the reset is seen, ends with the two-cycle ERROR response. The request
register is reset with the bus domain and the acknowledge register with the
core domain, so each side returns to idle when either domain is reset, and an
acknowledge left high by a bus reset is waited out before the next request.
The behaviour at the ports is given in the Interface document, sections AHB-Lite
transfers and Resets.

The held address, write flag and write data on the bus side and the held read
data on the core side take no reset, nor does the core side's copy of the
command. Each loads only while its side's request or acknowledge is low and
the other side has let go of the previous access, so a reset of one domain
never changes data that the other domain is about to sample. A reset only
drops the request or the acknowledge, and the other side then has either made
the whole access or makes none of it. The enable of the held write data comes
from flops alone, because an enable that an asynchronous reset could cut off
might shorten the gated clock pulse in the very cycle in which the request
rises.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 16 16 18 18

   * - Clock
     - Port
     - ``func`` period
     - ``shift`` period
     - Setup uncertainty
     - Hold uncertainty
   * - Core
     - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps
     - 10 ps
   * - Register bus
     - ``hclk``
     - 2.0 ns
     - 10 ns
     - 15 ps
     - 10 ps

``clk`` and ``hclk`` are asynchronous in ``func``, and only the register
handshake and the core reset cross between them. In ``shift`` the tester
drives both pins at 100 MHz, and they are timed as one synchronous pair.

The core clock is distributed by one tree from the ``clk`` pin in which every
clock gate is a leaf beside the ungated registers, and each gate (or its copy
in a 40 µm tile of its registers) drives its own registers directly. The
ungated registers are held one gate delay behind the tree's leaves, so that
every flip-flop sees the same number of stages. At SS with OCV the insertion
delay is at most about 300 ps, the flip-flop clock pins lie within about
60 ps of each other, and the registers of every interface lie within 50 ps
of the mean arrival, which is the reference of the port budgets. The SRAM
clock pins are the one intended exception. They are advanced by 65 to 130 ps
against their address and data registers, at most so much that the
read-data registers keep their hold. Clock slew at the register and SRAM
pins is at most 50 ps at TT, which leaves 10 ps against the 60 ps limit.
The trees built so far miss this plan (run record Clock tree plan for clk).

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Corner
     - Conditions
     - Use
   * - SS
     - 0.63 V, 100 C
     - Setup and hold, with 5% OCV derates
   * - FF
     - 0.77 V, 0 C
     - Hold, with 5% OCV derates
   * - TT
     - 0.70 V, 25 C
     - Power and static IR drop

The SRAM views are typical only, so every SRAM arc carries a 10% derate and
every figure that rests on them is an estimate.

``rst_n`` resets the core domain and ``hresetn`` the register bus domain. Both
are active low, asserted asynchronously and released through a two-flop reset
synchronizer in their own clock. Every other flop takes a synchronous reset
from its domain's synchronized reset, because no ASAP7 scan flop has an
asynchronous reset.

The core reset reaches its loads through two more register stages. The
synchronizer drives one register for each unit instance (each lane, each bank,
the ingress, arbiter, crossbar, loader, result queue, code buffer, filter and
the register file), and each unit registers that signal again beside its own
flops. Every clock gate with a reset term registers the same signal beside
the gate, so that the gate's reset term and the unit's flops change at the
same edge. The bus side's copy of the core reset is such a second-stage
register in the register bus. No register of the distribution drives more
than about 300 loads, and synthesis keeps every copy. The core therefore
leaves reset on the fourth rising edge of ``clk`` after ``rst_n`` rises, and
its synchronous reset takes hold on the third edge after ``rst_n`` falls, or
on the fourth where the fall comes too close to an edge for every copy to
see it there.

Every ready and valid output of the core is gated by an AND with the core's
synchronized reset, which asserts asynchronously, and with a first-stage and
a second-stage register of the distribution beside the port. The second
releases the output at the edge at which the units behind it leave reset,
and the first keeps it low where a short reset pulse reaches the units' copies
one edge apart. A registered ready alone
would still accept a transfer at the first edge of the reset (R5). What a
reset of one domain alone does is given in the Interface document, section
Resets.

The AHB-Lite slave cannot refuse an address phase, and a master may start a
transfer at the first rising edge of ``hclk`` after ``hresetn`` rises, while
the synchronized bus reset stays low for two edges. The slave's state machine
is therefore reset only at an edge at which the synchronized reset is low, no
transfer is presented and none was taken at the edge before. Its outputs are
forced idle (``ahb_readyout`` high, ``ahb_resp`` low) while the ``hresetn``
pin is low, before any edge of ``hclk`` too, because no flop of the slave
holds a known value before its first edge in reset; and while the
synchronized reset is low and no transfer was taken at the edge before. A transfer at one
of the two edges is taken and held in wait states until the synchronizers
have settled. AHB-Lite masters drive IDLE while ``hresetn`` is low, so no
transfer is taken during the reset itself.

Clock gates are ICG cells behind the ``clock_gate`` wrapper and gate every
register group that has an enable and more than a few bits. Their test enable
is ``scan_en``. The enable of every gate whose registers take a reset
includes its domain's reset (``enable | !rst_n``), so that a synchronous reset
reaches the registers behind a closed gate (R6). In the core domain the reset term comes from a
register beside the gate (``reset_clock_gate``), in step with the unit's own
reset register. The held registers of the register handshake take
no reset and are the exception.

The modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high).
Full scan runs in 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``,
balanced within 5% and stitched after placement. A chain that changes clock
domain does so through a lockup latch. The reset and crossing synchronizers
stay out of the chains, and no chain ends on a synchronizer's first stage.
Each chain holds about one sixteenth of the scan flops. The lengths are set
when the chains are stitched and recorded with that run.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 10 22 22

   * - Interface
     - Ports
     - Edge
     - Clock
     - External delay
     - Left inside the block
   * - Code stream
     - ``code_*``
     - west
     - ``clk``
     - 550 ps
     - 420 ps
   * - Dictionary load
     - ``dict_*``
     - west
     - ``clk``
     - 500 ps
     - 470 ps
   * - Lookups
     - ``lkup_*``
     - north
     - ``clk``
     - 400 ps
     - 570 ps
   * - Results
     - ``res_*``
     - north
     - ``clk``
     - 400 ps
     - 570 ps
   * - Bitmap
     - ``bmp_*``
     - east
     - ``clk``
     - 450 ps
     - 520 ps
   * - Register bus
     - ``ahb_*``
     - south
     - ``hclk``
     - 900 ps
     - 1,085 ps
   * - Scan
     - ``scan_*``
     - south
     - shift clock
     - 2.5 ns (25%)
     - 7.47 ns

The share left inside the block is the period less the external delay and the
setup uncertainty, for example 1,000 − 550 − 30 = 420 ps for the code stream.
A handshake signal that runs against its interface's data (``tready`` or
``ready``) takes its interface's budget. Budgets count from the mean clock
arrival at the registers. In ``shift`` every timed port has 25% of the 10 ns
period. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives
4 fF.

The code and dictionary streams enter on the west edge and reach the spine
across the west wing, and that wire must fit in their 420 ps and 470 ps unless
they are registered at the edge first. The bitmap crosses the east wing after
its filter register and is registered again beside the east pins, so its
output path is short.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 16 24 16 8 18

   * - Macro
     - Wrapper
     - Instance
     - Size (µm)
     - Count
     - Use
   * - ``fakeram_256x128``
     - ``sram_256x128``
     - ``g_bank[b].u_bank.u_sram``
     - 16.72 × 84.0
     - 16
     - Dictionary banks, 256 entries each
   * - ``fakeram7_64x256``
     - ``sram_64x256``
     - ``u_code_fifo.u_code_buffer``
     - 33.25 × 46.8
     - 2
     - Code buffer, even and odd beats

Both macros are single port, with every signal pin on the left edge on M4 and
obstructions on M1 to M4, so M5 to M7 route over them. Their footprints add up
to 16 × 1,404.5 + 2 × 1,556.1 = 25,584 µm². The kit has no model of the 64x256
macro, and its model of the 256x128 macro ORs writes into the old word, so the
project models both. In its models a write replaces the word and every access
reads the old word.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - SRAM arc
     - Liberty
     - With the 10% derate
   * - Clock to output
     - 218 ps
     - 240 ps
   * - Input setup
     - 50 ps
     - 55 ps
   * - Input hold
     - 50 ps
     - 55 ps

The read cycle (cycle 3 of the search step) has 1,000 − 30 − 240 = 730 ps for
the wire from the SRAM to its channel output register and that register's
setup. The channel is beside the macro's pins, so the wire is short.

Every SRAM input needs 55 ps of hold plus 10 ps of hold uncertainty, 65 ps in
all, at every corner. The 16 banks have 138 inputs each (128 data, 8 address,
chip enable and write enable) and the code buffers 264 each, 2,736 in all.
Buffering that hold would take about five buffers per input, some 13,700
cells. The SRAM clock pins are instead advanced against their address and
data registers by useful skew (R12). The advance is sized at the FF corner to
cover the 65 ps, less the launching register's own clock-to-output and wire.
It is set at clock tree synthesis and recorded with that run, together with
the hold buffer count.

The advance costs the address cycle (cycle 2) what it gains for the read
cycle. The address cycle has 1,000 − 30 − 55 = 915 ps less the advance, and
its path from the bank address register to the macro pins uses under
200 ps. The advance grows with the tree delay at the SS corner,
and even at twice the FF value of 65 ps the address cycle keeps about 585 ps
of slack. The read cycle gains the advance in full. The SRAM outputs keep
their hold at the channel output registers. Their earliest change, 218 ps less
10%, comes 196 ps after the SRAM clock, so the hold margin is 196 ps less the
advance, the 10 ps uncertainty and the register's own hold, which stays
positive at twice the FF advance.

Floorplan
---------

Utilization is the standard-cell area of the scan-inserted netlist, taps
included, over the core area less the macros' footprints. The outline is a
rectangle of 1.3:1 (width to height), fixed at RTL freeze so that the base
has 52% utilization. The core area follows as the macro footprints plus the
standard-cell area over 0.52.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Quantity
     - Derivation
     - Estimate
   * - Standard cells, base
     - First synthesis, scan inserted, with taps
     - 8,500 µm²
   * - Macro footprints
     - See Memories
     - 25,584 µm²
   * - Core area
     - 25,584 + 8,500 / 0.52
     - 41,930 µm²
   * - Core height
     - square root of (41,930 / 1.3)
     - 180 µm
   * - Core width
     - 1.3 × 180
     - 234 µm
   * - Standard cells, final, at most
     - 8,500 × 56 / 52
     - 9,150 µm²

The 8,500 µm² is an estimate. The first synthesis replaces it with the
measured standard-cell area, and the core area, height and width are derived
again from that figure by the same steps.

The 16 bank SRAMs stand in eight columns of two, 168 µm tall. Four
columns form the west wing (banks 0 to 7) and four the east wing (banks 8 to
15). Between the wings runs the spine. It holds the lanes, the final return
select, the arbiter, the fences and the result queue, with lookups and results
entering at its north end and the register bus at its south end. The filter
and the two code-buffer SRAMs sit in the spine's south half.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 48

   * - Column, west to east
     - Banks
     - Orientation of the upper bank
     - Pins face
   * - West 1
     - 0, 1
     - R0
     - Channel at the west edge
   * - West 2
     - 2, 3
     - MY
     - Channel shared with west 3
   * - West 3
     - 4, 5
     - R0
     - Channel shared with west 2
   * - West 4
     - 6, 7
     - MY
     - Spine
   * - East 1
     - 8, 9
     - R0
     - Spine
   * - East 2
     - 10, 11
     - MY
     - Channel shared with east 3
   * - East 3
     - 12, 13
     - R0
     - Channel shared with east 2
   * - East 4
     - 14, 15
     - MY
     - Channel at the east edge

The even (lower) bank of each column stands flush with the south edge of the
core and is mirrored about the X axis (MX where the column is R0, R180 where
it is MY). The odd (upper) bank stands flush with the north edge as listed.
A 256x128 bank has its read-data pins in the 37 µm of its pin edge nearest
its origin, so every bank's read pins lie next to a band of rows about 35 µm
tall that crosses the core at mid-height (y 86 to 121 µm), where the lanes
and the return crossbar sit. Address and clock pins face the die's north and
south edges. A band along the north edge (the first layout) put up to 170 µm
between a bank's read pins and the lanes, and 40% of the router's first-round
markers in that band. Run record Floorplan band gives the comparison.

The innermost column of each wing faces the spine, so its two banks reach the
lanes without crossing a macro. A pin channel holds its banks' address
registers, the write-data taps and the channel output registers. The eight
columns take 8 × 16.72 = 133.8 µm of the width, which leaves about 100 µm
for the spine and the four pin channels at the estimate. The two code-buffer
SRAMs stand side by side, because stacked they are 93.6 µm tall and the
spine's south half is about 90 µm. The spine must therefore be at least
66.5 µm wide plus the macro halos.

The columns need a core at least 168 µm tall. At 1.3:1 and 52% that holds
while the base has at least 0.52 × (1.3 × 168² − 25,584) = 5,800 µm² of
standard cells. The frozen core is 203.3 µm tall, and the 35 µm beyond the
columns form the band between the lower and upper banks.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Interfaces
     - Pins
   * - West
     - Code stream, dictionary load
     - 265 + 131 = 396
   * - North
     - Lookups, results
     - 162 + 50 = 212
   * - East
     - Bitmap
     - 72
   * - South
     - Register bus, clocks and resets, scan
     - 84 + 4 + 33 = 121

The west and east pins use the horizontal layers and the north and south pins
the vertical layers. The north and south pins are grouped over the spine. The
accelerator's tiling fixes the outline and these pin positions, and the final
revision keeps every pin's layer and location.

Room for the RLE expander
~~~~~~~~~~~~~~~~~~~~~~~~~

The final revision must close at no more than 56% in the base outline, which
allows it 56 / 52 = 1.077 times the base's standard-cell area, 7.7% more.
Growth from 48,000 to 52,000 cells would be 8.3% and land at 56.3% (R9). The
RLE expander therefore has a budget of 7.5% of the base's standard-cell area,
which places the final at 52% × 1.075 = 55.9%. Its RTL is synthesized before
RTL freeze to confirm the budget. At the estimate the budget was about
640 µm² of cells, and at the base's synthesized area it is 778 µm². The base
floorplan holds no area for it. The final is placed afresh from its own
netlist in the same outline, macro placement and pins, so the base does not
give up area where its lanes belong.

Packing across code beats needs storage for the codes that spill into the
next decoded beat, which the budget must cover. The expander (``rle_decoder``)
has three registers. The next register holds a code beat with the end of
each pair within that beat (20 bits a pair), summed from the run fields as
the beat enters. The current register holds the codes of a beat whose runs
reach past the decoded beat being built, with the end of each pair relative
to that beat (21 bits, signed). The output register holds the decoded beat
and its fill. A pair of the next beat takes the lane slot of a spent pair of
the current beat, so each lane selects among eight pairs rather than sixteen.
The synthesized area against the budget is kept in the run record Area of
the run-length decoder before RTL freeze.

Routing across the wings
~~~~~~~~~~~~~~~~~~~~~~~~

M1 to M4 are blocked over the macros, and M5 and M7 run north and south, so
M6 is the only east-west layer across a wing. Its pitch is 64 nm, which gives
168 / 0.064 = 2,625 tracks over one column. The 25% capacity adjustment of the
global route leaves 1,969. The M6 power straps may take about 300 of these,
which leaves about 1,670 tracks. The crossings over the innermost column of a
wing are budgeted at 75% of these, about 1,250 (R10).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Signal group
     - West wing
     - East wing
   * - Code stream
     - 265
     -
   * - Dictionary stream, only its write data in the east
     - 131
     - 128
   * - Bank addresses and enables
     - about 80
     - about 80
   * - Return data of the outer six banks, 6 lanes × 128
     - 768
     - 768
   * - Bitmap
     -
     - 72
   * - Total
     - 1,244
     - 1,048

Three choices keep the west wing inside the budget. The innermost columns
face the spine, so banks 6 to 9 add no crossings. The outer six banks of a
wing are selected for each lane inside the wing, so 768 bits cross rather than
the 1,024 of eight raw words. Write data is tapped by each channel from the
dictionary stream as it passes rather than sent back from the loader. Without
them the west wing would need about 1,630 crossings. The address group is the
least certain count, because it depends on where the bank addresses and the
wing's return selects are decoded, and the first placement gives the exact
figure. The west count leaves about 8 tracks of the budget, so the clock,
reset and scan connections into the west channels must be counted against it
at the first placement. Each
lane above six adds 128 crossings to both wings, 1,372 in the west with seven
lanes and 1,500 with eight, which exceeds the budget. The M6 usage over each
wing is taken from the global route of the first placement.

Signals route on M2 to M7. M8 and M9 carry power only.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Layer
     - Direction
     - Use
   * - M1
     - along the rows
     - Followpins on the standard-cell rows
   * - M2
     - along the rows
     - Rails over the followpins
   * - M5
     - vertical
     - Straps over the standard cells, and over each SRAM to its M4 supply
       pins
   * - M6
     - horizontal
     - Sparse straps across the whole core, over the macros too
   * - M7
     - vertical
     - Mesh
   * - M8
     - horizontal
     - Mesh
   * - M9
     - vertical
     - Mesh and the block's supply pins

The SRAMs' M5 straps reach M7 only through M6, so the M6 straps must cross the
macros as well as the standard cells (R11). They are kept sparse, at about 300
tracks of M6 over a 168 µm column, because M6 carries every east-west
crossing.

Static IR drop is at most 3% of the supply on each of VDD and VSS, at the
workload's power and the TT corner. That is 21 mV of the 0.70 V supply. The
block is one hardened level, so it takes the whole 3%. Each 256x128 macro is
taken at 4 mW and each 64x256 macro at 3 mW, which gives 16 × 4 + 2 × 3 =
70 mW, or 100 mA on each rail at 0.70 V. The standard cells add their power
at the workload's activity, which the first power analysis gives.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Target
     - Value
     - Measured by
   * - Synthesized cells, base
     - about 48,000, through ``LANES``
     - First synthesis
   * - Synthesized cells, final
     - about 52,000, the expander within 7.5% of the base area
     - Synthesis of the final before RTL freeze
   * - Setup and hold
     - No negative slack in ``func`` and ``shift``, setup at SS, hold at SS
       and FF
     - Sign-off timing with extracted parasitics
   * - SLVT share of cells
     - at most 32%, LVT unrestricted
     - Cell count by threshold voltage in the final netlist
   * - Utilization
     - 52% base, at most 56% final, in one outline
     - Floorplan check on both revisions
   * - Lookup throughput
     - at least 750 bounds per kcycle with random banks
     - Workload run of the testbench
   * - Filter throughput
     - 1,000 bitmap beats per kcycle
     - Workload run of the testbench
   * - Static IR drop
     - at most 3% per rail
     - Sign-off
   * - Scan
     - 16 chains balanced within 5%
     - Scan stitching and the shift simulation
