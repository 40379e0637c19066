Scan output budget by the clock of the chain's end
==================================================

In the first pass ``scan_out[15]`` missed output hold in ``shift`` by
167.3 ps at SS. Its chain ends on ``u_regs.u_slave.request_write``, a flop of
the register bus clock, while every scan port was budgeted against the mean
arrival of ``clk``. The bus flop launches about 350 ps before the core clock's
mean arrival, so a hold requirement measured from the core clock could not be
met by the short path to the port.

``constraints/spu_shift.sdc`` now finds, for each scan output, the
registers that drive it (``get_fanin -startpoints_only``) and gives the port
the register bus budget when one of them is clocked by ``hclk``. The other
scan outputs keep the core budget.

The sign-off command's slack check (``signoff run --only slack``) was run
with this SDC on the first pass's routed database (``bd9d359``, whose chains
end as they did). The effective SDC references ``hclk`` for ``scan_out[15]``
alone::

   sdc  set_output_delay  0.000000  -clock  clocks:hclk  -min  -add_delay  -reference_pin  pins:u_regs.u_slave.request_address[1]$_DFF_P_/CLK  ports:scan_out[15]
   slack  min  output hold   1  0.179109  scan_out[15]  u_regs.u_slave.request_write$_DFF_P_/QN    (SS)
   slack  min  output hold   1  0.094289  scan_out[15]  u_regs.u_slave.request_write$_DFF_P_/QN    (FF)
   slack  max  output setup  1  7.254148  scan_out[15]  u_regs.u_slave.request_write$_DFF_P_/QN    (SS)

.. list-table::
   :header-rows: 1

   * - ``scan_out[15]`` in ``shift``
     - Before
     - After
   * - Output hold, SS
     - -167.3 ps
     - +179.1 ps
   * - Output hold, FF
     - not recorded
     - +94.3 ps
   * - Output setup, SS
     - met
     - +7,254 ps

The rest of the run is unchanged: ``shift`` hold is still -63.5 ps at SS
(an SRAM read register) and ``func`` keeps the first pass's misses. The
stitching was not changed, so chain 15 still ends on the register bus flop,
and the check has not yet run on a routed database of the current RTL.
