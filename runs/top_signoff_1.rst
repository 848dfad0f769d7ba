..
   ============================================================================
   top_signoff_1.rst
   First full sign-off runs of the routed top
   ============================================================================

First top sign-off
==================

1 First run
-----------

The first full run on the routed top, after the fixes of the engine read,
the congestion and the clock window, ended in ``SIGNOFF FAIL``. Setup
passed at every corner of func (+41.9 ps at SS), and so did the layout
checks, the bench and the clock checks.

::

   fail hold/shift/SS: -0.33787 ns, u_reg_port.reg_rdata[7]$_DFFE_PP_/QN to u_reg_decode.state[1]$_DFFE_PP_/SI
   fail crossings/func: clk to reg_clk: no bound on the paths to u_port_reset.sync_q$_DFF_P_/SI
   fail unlisted/func: 90 crossings with no [[crossing]] entry
   error drop/VDD: power.sources: ['M7', 35.048, 10.0] lies on no wire of VDD

2 Causes and fixes
------------------

The top's scan chain ran from the reg_clk flops into the clk flops, so its
one crossing was launched by the early tree (158 ps) and captured by the
late one (537 ps), and missed hold in shift by 338 ps. The chain now starts
on the clk flops and ends on the reg_clk flops, and ``scan_out[4]`` is timed
against reg_clk. In func the crossing link keeps a bound of one period and
no hold check, and the other scan links are timed like any path, so that
the hold repair also covers them for shift. A link from an ungated select
register of the staging buffer into a gated staging flop had missed shift
hold by 5 ps before that.

In shift ``reg_rst_n`` was timed against reg_clk and reached the clk flops
through the test bypass of its core synchroniser 235 ps too early. Both
resets are now timed against clk in shift. The bounds of the acknowledge
and read-data crossings now start at the core's registers, since from clk
they had also caught the reset port in shift (-4.27 ns).

The register port's handshake and the resets are now listed as crossings,
with the slices' reset pins under their own entry. The configuration's
feed points belonged to an older M7 pitch (10.432 um against 10.56 um) and
were written again from the floorplan.

3 Figures
---------

The following table gives the sign-off figures of the first run and of
the run on the final constraints. The final run's layout is the same
database as the first's rebuild (identical DEF), with the constraints
above.

==========================  ==============  ==============
Figure                      First run       Final run
==========================  ==============  ==============
Setup slack, func SS        +41.9 ps        +40.9 ps
Hold slack, func FF         +14.0 ps        +12.2 ps
Setup slack, shift SS       +464.2 ps       +473.7 ps
Hold slack, shift SS        -337.9 ps       +37.2 ps
Clock latency, SS           536.7 ps        538.0 ps
Failed checks               8               2
==========================  ==============  ==============

4 Left open
-----------

The final run ended in ``SIGNOFF FAIL`` with 27 checks passed. The
``levels`` check waits for the slice's own full sign-off, which waits on
the testbench. Every ``gatesim`` run that starts from all ones stops at
time 0 on the collision assertion of a slice SRAM wrapper
(``u_u_slice0.u_node_b.a_no_collision``), inside the slice's RTL. Both are
listed as pending, which was done while the run was going, so its verdict
still reads FAIL. The ``mutants`` check passed on the current testbench.
The figures are recorded in ``runs/signoff.csv``.
