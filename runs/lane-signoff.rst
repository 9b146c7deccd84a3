=======================================
Lane routed to GDS and signed off
=======================================

Runs R3 and R5 took frx_lane from the clock tree of run C2 through detailed routing, fill, the final database, the GDS stream and the abstract and timing views. Runs S1 and S2 are the full sign-off of each. S2 gave SIGNOFF PASS, and a repeat with ``--record`` wrote the figures of ``runs/signoff.csv``.

Run R3 and sign-off S1
======================

Detailed routing ended with no marker, and timing held with extracted parasitics.

::

  [INFO DRT-0199]   Number of violations = 3385.   (first pass)
  [INFO DRT-0199]   Number of violations = 0.      (fifth pass)
  final: SS setup wns 22.2 tns 0.0, FF hold wns 5.4 ps

S1 failed five checks.

::

  fail drivers: 4 nets with drivers that can fight not listed under
  [[allow]] what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3]
  fail drop/VDD: 0.62014 % (at most 0.6), 4.34 mV at clkbuf_3_3__f_clk_char_regs (70.308, 34.29)
  fail synth/test=video: MISMATCH cycle 13747: mismatch record 49 is 00090420c77c6176, expected 000904205a0a8ea3
  fail all: 83.333 % (at least 85), 25 of 30 caught
  error run: runs/signoff.csv has no row for frx_lane

The scan outputs had two drivers. Synthesis drives each through a buffer from a tie cell, and the stitch stage moved the port to the chain's last flop but left the buffer on the old net, which kept the port's name. The stitch stage now removes the buffer and the tie with their net.

The IR drop peaked in the middle of the core along the M2 rails between M5 straps 5.4 um apart, at a workload power of 11.8 mW. The M5 straps now stand 2.7 um apart. M6 and the lane's supply pins are unchanged, so the top's view of the lane's supply stays the same.

The video run failed from random starts on both netlists, which made it a fault of the bench and not of the layout: it read column table entries that it had never loaded (see the function checks record). The mutant figure was that of an older bench.

Run R5 and sign-off S2
======================

The lane was rebuilt from the power grid with the denser M5 straps and the fixed stitch stage (33 min 42 s on a shared machine).

::

  Total  818956  131009  16.00%  0 / 0 / 0      (global route)
  [INFO DRT-0199] Number of violations = 3871, 438, 301, 27, 0
  route: 0 DRC markers
  final (extracted): SS setup wns 20.0 tns 0.0, FF hold wns 2.9 ps
  SIGNOFF PASS frx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================  ==========  ==========  =====================
Figure                        S1          S2          Limit
============================  ==========  ==========  =====================
setup slack, func SS          +22.2 ps    +20.0 ps    >= 0
hold slack, func FF           +5.4 ps     +2.9 ps     >= 0
IR drop, VDD                  0.620%      0.266%      0.6%
power (workload)              11.79 mW    11.60 mW
clock slew                    26.7 ps     26.5 ps     60 ps
port skew                     22.5 ps     19.2 ps     45 ps
DRC markers                   0           0           0
placed cells                  15,093      14,960      (planned 24,000)
mutants, all and control      83% / 80%   87% / 80%   85% / 70%
============================  ==========  ==========  =====================

.. image:: frx_lane_routed.png

Hold at FF is only 2.9 ps. Flat timing has read a few ps worse inside a partition than the partition alone, so the top's flat run may show hold misses inside the lanes. The lane's antenna check is not applicable, because the kit has no antenna rules.
