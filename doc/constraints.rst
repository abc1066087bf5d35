===============================================================================
Kariba-RXDEC timing constraints
===============================================================================

1. Constraint sets
==================

Each level has one SDC for each sign-off mode, one for placement and routing
and one for its timing views. The files are listed in the next table. Times
are in ps and loads in fF, the units of the ASAP7 Liberty files.

============================== ==================================================================
File                           Use
============================== ==================================================================
``rxdec_top_func.sdc``         top, functional mode, sign-off
``rxdec_top_shift.sdc``        top, scan shift mode, sign-off
``rxdec_top_flow.sdc``         top, placement, clock tree and repair
``rxdec_top_views.sdc``        top, Liberty views for chip integration
``rxdec_lane_func.sdc``        lane, functional mode, sign-off
``rxdec_lane_shift.sdc``       lane, scan shift mode, sign-off
``rxdec_lane_flow.sdc``        lane, placement, clock tree and repair
``rxdec_lane_views.sdc``       lane, Liberty views read by the top
============================== ==================================================================

The flow files leave ``test_mode`` and ``scan_en`` free, so that one repair
pass sees functional, shift and capture paths. Once the clock tree is built,
the flow scripts give setup from both ports a second cycle and keep their
hold check on the launch edge, because the clock gates are clocked ahead of
their registers and no sign-off mode switches either port at the functional
period. Their paths into ``ctl_clk`` registers are left out of the flow,
since ``ctl_clk`` is replaced by ``clk`` in shift and both ports are 0 in
func. These settings live in the flow scripts (``clocked.tcl``), not in the
sign-off SDC files. The top's flow file sets the same from placement on,
because its placement repair otherwise spent every pass on ``scan_en`` to
9,900 scan enable pins and left the functional paths as placed. Before the tree, the top gives each lane clock pin a
latency of minus the lane's insertion, read from the lane's slow view, and
removes it once the tree is built. The views files set no driving
cell, because the timing model would otherwise add the driver's delay to every
arc of the view. Every port budget is set through ``at_mean_arrival`` of the
sign-off tool, so it counts from the mean clock arrival at the registers once
the tree is built.

2. Clocks
=========

The clocks of both levels are given in the next table. The lane's ``clk`` pin
is fed by the lane's clock gate in the top, so the lane SDC defines its clock
at that pin and the top defines no clock for it.

============ ====== ============ ================ =============== ==========================
Clock        Mode   Period (ps)  Setup unc. (ps)  Hold unc. (ps)  Source
============ ====== ============ ================ =============== ==========================
``clk``      func   888.9        27               8               port ``clk``
``ctl_clk``  func   1,777.8      50               8               ``u_ctl_div.u_icg/GCLK``
``clk``      shift  10,000       50               8               port ``clk``
============ ====== ============ ================ =============== ==========================

``ctl_clk`` is a generated clock with the edges 1, 2 and 5 of ``clk``. The
divider's clock gate passes every second pulse of ``clk``, so the control
clock is high for half a core cycle and low for one and a half. A plain
divide by two would place its falling edge a half cycle late. In the shift
mode ``ctl_clk`` is not defined, since ``test_mode`` opens the gate and the
control registers run on ``clk``.

Cells and nets carry a 5% derate, early and late. The SRAM views exist at one
corner only, so their cells carry 10%.

3. Top port budgets
===================

The external delays of the top are listed in the next table. Every minimum
delay is 0, every input is driven by BUFx4_ASAP7_75t_R (the clock too) and
every output drives 10 fF.

================================================================= =========== ========== ===========
Ports                                                             Clock       Input (ps) Output (ps)
================================================================= =========== ========== ===========
ingress stream, ``in_t*`` but ``in_tready``                       ``clk``     360
egress stream, ``out_t*`` but ``out_tready``                      ``clk``                400
AXI4-Lite, ``s_axil_*`` with ``s_axil_aresetn``                   ``ctl_clk`` 890        890
``rst_n``, ``ctl_phase``, ``test_mode``, ``scan_en``, ``scan_in`` ``clk``     444.45
``out_tready``                                                    ``clk``     444.45
``in_tready``, ``scan_out``                                       ``clk``                444.45
================================================================= =========== ========== ===========

In the shift mode every port but ``clk`` has half the scan period, 5,000 ps.

4. Lane port budgets
====================

Every lane input comes from a register in the top and every lane output
leaves from a register in the lane, so each port path has one register at
each end. The outside part of a path is the top's share, and it is set to
35% of the period (311.1 ps) for inputs and outputs alike, in both modes.

The top's share is estimated in the next table from the SS Liberty files and
from the floorplan, in which the top's pipeline registers stand in the south
channel next to each lane.

=============================================== ============ ============
Part of the outside path                        Input (ps)   Output (ps)
=============================================== ============ ============
clock to output of the top's DFFHQNx1           75           
setup of the top's DFFHQNx1                                  16
wire and buffers over up to 60 um of channel    100          100
skew between the top's tree and the lane's      50           50
total                                           225          166
budget, 35% of 888.9 ps                         311          311
=============================================== ============ ============

The lane keeps 888.9 - 311.1 - 27 = 550.8 ps inside for a port's path to
its first register or from its last register, which a registered port uses
only in part. At the top the same paths are timed through the lane's
Liberty view, so the split needs no check of its own.

5. Exceptions
=============

The constraints hold no false path, multicycle path or clock group. Their
only exceptions are the generated clock and the case analysis listed in the
next table. The lane's ``test_mode`` reaches no cell, because the lane's
clock gates take ``scan_en``, so the lane holds only ``scan_en``.

========================================= ======= ======= ==========================================
Exception                                 Level   Mode    Reason
========================================= ======= ======= ==========================================
``ctl_clk`` on ``u_ctl_div.u_icg/GCLK``   top     func    the divider's output is an inner pin
``test_mode`` = 0                         top     func    the divider's gate follows its enable
``scan_en`` = 0                           both    func    scan flops take their functional inputs
``test_mode`` = 1                         top     shift   the divider's gate stays open in scan test
========================================= ======= ======= ==========================================

6. Synthesis settings
=====================

Both levels are synthesized by Yosys at the SS corner. The settings are listed
in the next table.

=========================== =====================================================================
Setting                     Value
=========================== =====================================================================
flops                       DFFHQNx1 (LVT), which has the scan twin SDFHx1
logic                       LVT and RVT, mapped by ABC for delay against the period less 200 ps
SLVT                        none in synthesis, left to timing repair (at most 25% of cells)
adders                      no adder cells, ABC maps all arithmetic
clock gates                 ICGx1_ASAP7_75t_R for 8 or more flops with one enable, SE tied low
black boxes                 SRAMs at both levels, the lane at the top
=========================== =====================================================================

A register whose synchronous reset overrides its enable is rewritten with the
reset folded into the enable before the clock gates are inferred, so that it
can be gated too. The scan swap after floorplanning joins the gates' SE pins
to ``scan_en``. The top keeps ``u_dispatch.last_lane`` off the clock gates,
since it shares the grant's enable with the allocation registers beside the
parser but is read only by the lane search beside the slot table.
