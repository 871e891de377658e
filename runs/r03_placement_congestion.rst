==========================================
Run 03: global-route congestion of run 02
==========================================

The run-02 placement (commit 1cf27e7, from the CI run of a clean clone) was
global-routed by ``make grt`` (flow/scripts/grt.tcl) with ten congestion
iterations on M2 to M7, a capacity adjustment of 0.25 on every layer and the
clock nets still unbuffered. The router took 4.5 minutes on 8 threads. This
answers review finding R9, the congestion of the hub and the pin channels.

.. image:: images/r03_grt_congestion.png

The picture is the router's congestion heat map over the die, written by the
same script and scaled to 800 pixels with ImageMagick. Macros show as full,
since their bodies block M1 to M4.

Router figures
==============

The router's final congestion report:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1694841        571563           33.72%             2 /  0 /  6
   M3             2503348        779973           31.16%             0 /  3 / 252
   M4             1876101        407428           21.72%             2 /  0 /  8
   M5             2070718        238498           11.52%             0 /  3 / 82
   M6             1187609        149936           12.63%             2 /  0 / 49
   M7             1186361         58481            4.93%             0 /  3 / 46
   Total         10518978       2205879           20.97%             6 /  9 / 443

Congestion by region
====================

The script averages the heat map over each region that channels.tcl finds
from the macros.

======================  ============  ============
region                  mean (%)      worst (%)
======================  ============  ============
whole block             65.4          113.9
frame hub band          64.5          105.7
B0 and B1 channel       61.1          105.4
B2 and B3 channel       65.4          105.6
B4 and map channel      63.3          94.4
bank pair channels      52.1 to 69.7  80.6 to 94.3
======================  ============  ============

Diagnosis
=========

The overflow is small against the demand (443 of 2.2 million) and local. It
sits at the south mouths of the two north-row pin channels, where the read and
write buses of B0 to B3 turn into the hub band, and in the hub band's east
half south of B2 and B3. A smaller spot lies in the automaton's band west of
B4. The upper layers carry little: M6 and M7 are at 12.6% and 4.9% after the
reserved tracks, so the frame buses can still be pushed up. The routing
congestion is low enough to take the design through the clock tree and
detailed routing as it stands and to judge it again on the routed database.

Not checked
===========

The clock tree was not built for this run, so the clock nets count as
unbuffered nets (clk with 8,172 terminals). The inclusive automaton region is
not enforced by the placers: in an earlier placement of the same floorplan
4,232 of the automaton's 13,407 cells lay outside it. Run 02 was not counted.
