Design review
=============

Before any design work, the specification was reviewed by working concrete
cases through it step by step, and by recomputing its budgets for area, pins,
routing tracks, timing and power. Only faults shown with a failing case were
kept. The specification was corrected for every finding, and the table keeps
each one with the test or run that covers it. R1 to R13 come from the review
of the plan. R14 comes from the unit simulation of the bank arbiter, which
changed the dispatch window, and was worked against the same throughput case
before the change was made. R15 to R20 come from a second reading of the plan
against the requirements. Each was turned into a directed test and run on the
design as it stood, and the design was changed only where the test failed
(R17). The others held, and the specification now states the behaviour that
the test checks.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Entry 0 is "apple" and a lower bound on "ap" picks bank 0. The
       eight-step search resolves only positions 1 to 256 and returns 1 where
       the answer is 0.
     - High
     - Each fence holds the whole entry 0 of its bank. When no bank's entry 0
       is on the near side, code 0 is returned without a search.
     - Testbench run test=operators, with literals below and equal to entry 0
       under every operator
   * - R2
     - Codes 1000 to 1100 begin with "ab" and cross the edge of banks 3 and 4.
       The prefix upper bound of "ab" padded with zeros picks bank 3 and
       returns 1024 instead of 1101, which drops 77 codes from the range.
     - High
     - The prefix upper bound pads the literal with 0xFF bytes, for the bank
       pick and the search.
     - Testbench run test=operators, with prefixes whose entries cross a bank
       edge at several lengths
   * - R3
     - Every entry of a page of URLs begins with "https://", so all sixteen
       8-byte fences are equal. A lower bound whose answer is 2000 picks bank
       0 and cannot reach it.
     - High
     - Fences of 16 bytes make the bank pick exact, and no search leaves its
       bank.
     - Testbench run with a page whose sixteen entries 0 share their first
       8 bytes, and lookups into every bank
   * - R4
     - A lookup picks bank 5 of page A, waits while page B loads, and is then
       searched in bank 5 of page B. The code is right for neither page.
     - High
     - ``lkup_ready`` falls when ``dict_tvalid`` is first seen, every accepted
       lookup finishes on the old page before ``dict_tready`` rises, and
       ``lkup_ready`` stays low until the new page is known to be valid or
       invalid.
     - Testbench page-load run, with a load started while lookups are in the
       ingress, the window and the lanes, each checked against its page
   * - R5
     - ``rst_n`` falls between edges while ``lkup_valid`` is high. A
       registered ``lkup_ready`` is still high at the next edge, so the master
       counts the lookup as taken and the block drops it. The AHB port also
       gave a one-cycle ERROR.
     - High
     - Every ready and valid output is gated with the synchronized reset,
       which asserts asynchronously. ERROR takes the two cycles that AHB-Lite
       requires.
     - Testbench reset run, with each reset alone between clock edges and
       valid held high, and an AHB access during a core reset
   * - R6
     - A register group behind a clock gate that opens only on its load
       condition keeps its power-up value through a synchronous reset. From
       an all-ones start the lane contexts stay held after reset and no
       lookup is admitted.
     - High
     - Every clock gate's enable includes its domain's reset.
     - Gate-level testbench runs from random and all-ones register states,
       the testbench reset run with a reset in mid-traffic, and the
       four-state simulation after reset
   * - R7
     - A bind's lower bound loads, ``res_ready`` holds the upper bound back
       past a page boundary, and the commit applies the new lower limit with
       the old upper one. A result with an error status would also load its
       code.
     - Medium
     - A commit waits until no bind side is armed. Only a result with status 0
       loads a limit, any other status sets the side's BIND_ERROR bit, and
       STATUS shows a pending commit.
     - Testbench run on binds, with ``res_ready`` low between a bind's two
       results across a page boundary, and a bind to a lookup that returns
       status 1
   * - R8
     - A context frees in phase 0 while the other phase-0 searches hold banks
       2, 5, 7, 11 and 14, and the head lookup wants bank 7. With in-order
       dispatch the context stays empty for five cycles in about five refills
       of sixteen, and the block reaches only about 710 bounds per kcycle.
     - High
     - A dispatch window, from which a free context takes the oldest lookup
       whose bank is free in its phase (sixteen entries, see R14).
     - Testbench run test=workload, whose ``FIGURE bounds_per_kcycle`` with
       random banks must be at least 750
   * - R9
     - Growth from 48,000 to 52,000 cells is 8.3% and puts the final revision
       at 56.3%, where the outline allows 56 / 52, 7.7% more standard-cell
       area than the base.
     - High
     - The RLE expander has a budget of 7.5% of the base's standard-cell
       area, and its RTL is synthesized before RTL freeze to confirm it.
     - Synthesis of the final revision before RTL freeze, and the
       utilization check on both revisions, recorded in runs/
   * - R10
     - Only M6 runs east and west over a wing. The streams, addresses, write
       data and eight raw bank words need about 1,630 crossings over the
       innermost west column, against about 1,670 free tracks.
     - High
     - The innermost columns face the spine, the outer six banks of a wing
       are selected for each lane inside the wing (768 bits cross, not
       1,024), write data is tapped from the passing stream, and crossings are
       budgeted at 75% of the tracks.
     - Global route of the first placement, with the M6 usage over each wing
       recorded in runs/
   * - R11
     - The SRAMs' M5 straps reach M7 only through M6. With M6 straps over the
       standard cells alone, the macro supplies are not connected to the
       upper mesh.
     - High
     - The M6 straps run across the whole core, over the macros too.
     - Grid check on the floorplan (``signoff run --early`` and
       ``check_power_grid``), and the static IR drop run
   * - R12
     - 2,736 SRAM inputs each need 55 ps of derated hold plus 10 ps of
       uncertainty. That is about five buffers each, some 13,700 cells, with
       no room for them in the pin channels.
     - High
     - The SRAM clock pins are advanced against their registers by useful
       skew, sized for hold at the FF corner.
     - Hold buffer count and FF hold after clock tree synthesis, recorded in
       runs/
   * - R13
     - Throughput is ``LANES`` bounds every eight cycles. If six lanes
       synthesize 3.6% above 48,000 cells, the lane count nearest 48,000 is
       five, which gives 625 bounds per kcycle.
     - Medium
     - ``LANES`` is chosen from 6 to 8. If six lanes already exceed 48,000
       cells, six stay and the planned size is corrected.
     - Cell count of the first synthesis for each candidate lane count,
       recorded in runs/
   * - R14
     - With six lanes the throughput goal of 750 bounds per kcycle is also
       the ceiling. An eight-entry window collects lookups whose banks are
       busy, and in unit simulation about one refill in a thousand found no
       eligible lookup, which gave 749.8 bounds per kcycle and put about half
       of all 4,000-cycle measurement windows below 750.
     - High
     - The window holds sixteen lookups, which lost no refill in 400,000
       cycles of unit simulation.
     - Testbench run test=workload (``FIGURE bounds_per_kcycle``), and the
       dispatch window record in runs/
   * - R15
     - A lookup whose literal equals entry 0 of bank ``b+1`` ends at position
       256 of bank ``b``, which the search never reads, so the exact flag and
       matched length must come from somewhere else. The same holds for code
       0 without a search. Only sixteen entries of 4,096 are affected.
     - High
     - Held. The fence compare gives each bank's first-difference length, the
       job starts the search with bank ``b+1``'s as its far-side length, and
       code 0 takes its fields from bank 0's fence.
     - Testbench run test=operators, with every bank's entry 0 under each
       operator and code 4,096 checked field by field, and the model test on
       bank heads
   * - R16
     - Both sides of a predicate are bound and a commit is written, and the
       lower side's lookup fails after a short page. If a failed side stayed
       armed, the commit would wait for ever.
     - Medium
     - Held. A failed result sets its BIND_ERROR bit and disarms the side, so
       the commit goes ahead with that side's old limit. The interface now
       states this outcome and how software keeps a partly loaded set out of
       the filter.
     - Testbench run test=registers, with the lower side's lookup on a short
       page and the upper side's on a valid one, then a page filtered against
       the committed ranges
   * - R17
     - A master starts a write at the first ``hclk`` edge after ``hresetn``
       rises, with ``ahb_ready`` high from another slave, while the
       synchronized bus reset is still low. The address phase was lost and
       the idle slave then answered OKAY, so the write vanished.
     - High
     - Fixed. A transfer seen while the synchronized bus reset is low is
       taken, its data phase is held in wait states until the synchronizers
       settle, and it then completes normally. Masters drive IDLE while
       ``hresetn`` is low, as AHB-Lite requires.
     - Testbench run test=reset, with address phases at edges 1 to 6 after
       the release and ``ahb_ready`` from a model of the interconnect (failed
       before the fix, passes after)
   * - R18
     - ``hresetn`` falls while the core is about to take a register write. If
       the held address and data were cleared, the core would write zero to
       address 0. A core reset during a read could likewise return zero with
       OKAY.
     - High
     - Held. The held request on the bus side and the core's command and read
       data take no reset and load only while their handshake is idle, so a
       reset of one side ends an access whole or not at all.
     - Testbench run test=reset, with ``hresetn`` swept across a write and
       ``rst_n`` across a read at every phase of both clocks
   * - R19
     - Software commits after reset and polls for the commit before it sends
       the first code page. If the page boundary were the passing of a
       ``code_tlast`` beat, the commit and the software would wait for each
       other.
     - Medium
     - Held. The boundary holds at the filter's input from reset and from each
       filtered ``code_tlast`` beat until the next beat, so a commit on an idle
       stream takes effect at once, and one written in mid page waits for the
       page's last beat.
     - Testbench run test=registers, with commits after reset, between pages
       and in mid page
   * - R20
     - An RLE page of a pair with run 20 and a pair with run 12 in two beats
       gives two or three bitmap beats, depending on whether rows pack across
       code beats. A run field that counts codes allows empty pairs, so a last
       beat may have no row to carry ``bmp_tlast``.
     - High
     - The run field holds the length less one, the codes of a page pack into
       beats of sixteen across code beats, and the final revision's decoder
       follows that definition at 1.070 of the base's area at synthesis.
     - Unit testbench of the decoder in the final revision's patch, and the
       final revision's synthesis in runs/
   * - R21
     - The first layout's sign-off timing missed setup by 385.6 ps on 1,522
       clock-gate enables. One synchronizer register drove the synchronous
       reset of every unit and the reset term of every clock gate, through
       buffer chains of 800 ps slew, launched at a late leaf of the tree and
       captured at gates that sit high in it.
     - High
     - Fixed after the RTL freeze, with the sign-off report as the reason.
       The synchronizer drives one register for each unit instance, each unit
       registers it again beside its flops, and each clock gate with a reset
       term registers it beside the gate, in step with the unit. Synthesis
       keeps every copy. The core leaves reset two edges later than before,
       and the ready and valid outputs still drop with the asynchronous reset
       and rise only with the units behind them. A reading of the change
       against the requirements found that a pulse shorter than a clock
       period could reach the port copy one edge after a unit's copy, so the
       ports also take the first-stage copy.
     - Testbench runs test=reset (each reset alone, in mid traffic, and the
       first access after each release) with the release at the fourth edge,
       the four-state simulation from the third edge after the fall, and the
       flop counts of the synthesized netlist
