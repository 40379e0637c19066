Area of the run-length decoder before RTL freeze
================================================

The final revision adds a run-length decoder between the code buffer and the
filter. The outline is fixed for the base at 52% and the final must close at
no more than 56% in it, so the final may have at most 56/52 = 1.077 times the
base's standard-cell area, and the decoder's budget is 7.5% of the base's
standard-cell area (R9).

Run
---

The base RTL and the base with ``eco/final/rle_decoder.patch`` applied
(``eco/final/apply.sh``) were synthesized with one Yosys script
(``synth -flatten``, ``dfflibmap``, ``abc -D 1000``, ASAP7 LVT at the slow
corner), and the decoder also alone.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Standard-cell area (um2)
     - Cells
   * - Base
     - 10,380.2
     - 66,297
   * - Final
     - 11,087.8
     - 73,090
   * - Decoder alone
     - 766.4 (7.38% of the base)
     - 7,222

The final is 1.068 times the base, against the limit of 1.077, and the
decoder takes 98% of its budget. It adds 849 flip-flops and 3 clock gates.

Open
----

- The decoder alone, placed and repaired by OpenROAD at the slow corner,
  has +2 ps of slack before uncertainty and OCV, so it misses the 30 ps
  setup uncertainty by about 28 ps. Its step decision would need one more
  register, which costs area against a budget that is nearly spent.
- Its input ready is combinational and reaches the code buffer's read
  issue, a deeper path than in the base.
- A unit bench against a plain model passed on seven seeds with random back
  pressure, about 120,000 beats each. The top-level testbench has not been
  run on the final revision.
- The figures are synthesis areas. The placed decoder alone repaired to
  832 um2, so the margin must be checked again on the placed final.
