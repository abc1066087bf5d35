===============================================================================
Kariba-RXDEC integration notes
===============================================================================

1. Placement on the chip
========================

Eight instances of ``rxdec_top`` carry 400 Gb/s of AES-128 receive traffic.
Each instance is a hard macro with ingress pins on its west edge, egress pins
on its east edge, AXI4-Lite pins on its north edge and clock, reset, phase and
test pins on its south edge. The macro routes on M1 to M7, and the chip may
route over it on M8 and M9 only. Its supply pins are on M7.

In the shorter revision the north strip of the outline belongs to the flow
classifier. The west, east and south pins keep their coordinates, and the
AXI4-Lite pins keep their order and x positions on the new north edge, so the
chip's routing to the macro does not change except for the AXI4-Lite bus,
which shortens by the strip's height.

2. Clocks and phase
===================

``clk`` must be the chip's 1.125 GHz core clock, balanced to the macro's
clock pin. The AXI4-Lite master must run from the divider that also drives
``ctl_phase``. That input must be high in exactly the core cycle before each
rising edge of the master's clock and low in the other, so that the macro's
control clock rises on the same core edges as the master's. The macro keeps
its control clock at half the core rate or slower whatever ``ctl_phase``
does, but transfers are lost or repeated while the phase is wrong, so the
chip's clock controller must not change the phase while the bus is active.

The AXI4-Lite ports are timed against the macro's control clock with 890 ps
of outside delay. The ingress ports are timed with 360 ps and the egress
ports with 400 ps against ``clk``. The remaining ports are timed with half a
core period.

3. Resets
=========

``rst_n`` must be held low for at least 8 core cycles and ``s_axil_aresetn``
for at least 2 control cycles. Both are synchronous, so they must be
released in step with ``clk``. A core reset invalidates every flow, and
software must install each flow again before its traffic is delivered.

4. Software
===========

Software installs a flow with the sequence of the interface document,
section 7. A flow that is taken over in mid-connection must be installed
with the largest number and the window that software has accepted so far,
or else packets received before the install can be replayed once. The hash
subkey H = AES(K, 0) is computed by software.

5. Test
=======

In scan test ``test_mode`` is held at 1, which opens every clock gate and
makes the control clock equal to ``clk``. The eight scan chains run from
``scan_in[k]`` to ``scan_out[k]``. Each passes one of a lane's two chains
first and then an eighth of the top's flops. The scan flops (SDFH) have an inverting output,
so a bit can arrive inverted, and the flow writes each chain's order and
inversion with the netlist.
