Area of the run-length decoder before RTL freeze
================================================

The final revision adds a run-length decoder between the code buffer and the
filter. The outline is fixed for the base at 52% and the final must close at
no more than 56% in it, so the final may have at most 56/52 = 1.077 times the
base's standard-cell area, and the decoder's budget is 7.5% of the base's
standard-cell area (R9).

The first decoder read a run field as a count of 0 to 65,535. A pair with a
run of 0 added no code, so a page whose last code beat held only such pairs
left no codes for ``bmp_tlast``. That decoder answered it with a flagged beat
of no codes and looked ahead at the code beat behind the next one before it
sent a full decoded beat. The run field now holds the run length less one, so
every pair adds 1 to 65,536 codes, and codes are packed into decoded beats of
sixteen across code beats. The look-ahead, the flagged empty page and the
per-pair flags of empty runs are gone. A full decoded beat now leaves at once,
and the pair ends grow from 19 to 20 bits, with 21-bit signed positions in the
current register.

Run
---

Both columns were measured on the working tree on top of ``9960311``, the
first with the patch as committed there, and the base RTL is unchanged. The
final was built with ``eco/final/apply.sh``, and the base, the final and the
decoder alone were synthesized by Yosys 0.69 on one thread with the
platform's ASAP7 LVT libraries at the slow corner:

.. code-block:: text

   sh eco/final/apply.sh $OUT
   read_slang $OUT/rtl/spu_pkg.sv <every other rtl/*.sv> --top spu
   hierarchy -top spu
   synth -top spu -flatten
   dfflibmap -liberty asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -dont_use DFFHQx4*
   abc -D 1000 -liberty <SEQ, SIMPLE, AO, OA and INVBUF LVT SS libraries>
   stat -liberty <the same libraries>

The decoder alone was read with ``clock_gate.sv`` and ``--top rle_decoder``.
It was then placed and repaired by OpenROAD at the slow corner with a 1 ns
clock and no uncertainty, as for the first decoder.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Run as a count (um2, cells)
     - Run less one (um2, cells)
   * - Base
     - 10,380.2, 66,297
     - 10,380.2, 66,297
   * - Final
     - 11,087.8, 73,090 (1.068 times the base)
     - 11,108.3, 73,193 (1.070 times the base)
   * - Decoder alone
     - 766.4, 7,222 (7.38% of the base)
     - 781.5, 7,290 (7.53% of the base)
   * - Decoder alone, placed and repaired
     - 832, slack +2.0 ps
     - 854, slack +1.1 ps

.. code-block:: text

   Chip area for module '\spu': 11108.297880
   Chip area for module '\rle_decoder': 781.546320
        853  248.735   DFFHQNx1_ASAP7_75t_L
          3    0.831   ICGx2_ASAP7_75t_L

The final is 1.070 times the base, against the limit of 1.077, and adds
728.1 um2 (7.0% of the base) in the flat netlist. Synthesized alone, the
decoder is 3 um2 over its 7.5% budget of 778.5 um2. Two other forms of the
same rules, which keep the position of each pair's last code in the next
register, synthesized alone to 789.9 and 793.8 um2, and one that held a full
decoded beat until the next code beat arrived to 779.5 um2. The miss is
therefore smaller than the spread of the mapping. The decoder has 853
flip-flops and 3 clock gates.

A unit testbench of the decoder alone compared every decoded beat with a
Python model of the rules in the Interface document. It passed the example of
two code beats of runs 20 and 12 (two decoded beats of sixteen), runs of one,
pages of one pair from 1 to 65,536 codes, eight runs of sixteen in one beat,
plain and unsupported beats inside a page and the widest sum of runs behind a
partly filled beat, each also under random back pressure with a 300-cycle
stall. It also passed five seeds of 400 random pages each (about 330,000
decoded beats a seed) and checked that an output beat holds until it is
taken. With valid and ready held high it gave one decoded beat per cycle on
equal runs of two or more codes, one code beat per cycle on runs of one, 0.68
code beats per cycle on 9 to 16 codes split unevenly over eight pairs, and
0.99 decoded beats per cycle on 16 to 64 codes split unevenly. In every rate
run the N code beats and M decoded beats passed within N + M cycles.

The unit testbench is kept in ``eco/final/bench``. It builds with Verilator
against a patched copy of the RTL and ends with ``UNIT BENCH PASS``::

    sh eco/final/apply.sh /tmp/final
    python3 eco/final/bench/run.py /tmp/final/rtl 1 /tmp/final/work

The second argument selects the run encoding (1 for length less one, 0 for
the earlier count, which only the earlier decoder accepts).

Open
----

- The decoder alone still misses the 30 ps setup uncertainty by about 29 ps
  before OCV. Its step decision would need one more register, which costs area
  against a budget that is spent.
- Its input ready is combinational and reaches the code buffer's read issue, a
  deeper path than in the base.
- The top-level testbench has not been run on the final revision.
- The figures are synthesis areas. The placed decoder alone repaired to
  854 um2, 8.2% of the base, so the margin must be checked again on the placed
  final.
