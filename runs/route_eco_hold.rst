=====================================================
Shift hold with wire-load estimates and a 0.1 ns margin
=====================================================

This run kept the func ECO session of ``route_eco_fanout`` and ran the
shift session of ``flow/eco.tcl`` again on it, with ``THREADS=8`` in a
``FLOW_DIR`` of its own. Its ``6_1_eco.odb`` was then copied into
``build/flow``, and ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` built
the final database and the GDS and ran the full sign-off and the project's
own checks, keeping ``6_1_eco.odb`` as it was (``-o``).

Changes
=======

The shift session leaves the resizer's estimate source unset, so the few
nets that it changes are judged by wire-load models, which give them no
wire delay. With placement estimates it had taken the ``bist_en`` pad net
as longer than routed and left -0.107 ns. It keeps 0.1 ns of hold margin,
because the scan inputs' slack moved by up to 0.1 ns between the repair's
view and the routed result. It found 22 endpoints under that margin and
inserted 19 hold cells.

Detailed routing of every signal net ended with no marker. The antenna
rounds went from 39 nets to 5, 2 and 2, and two nets stayed open on
Metal2, the data input ``A_DIN[35]`` of channel 6's SRAM (ratio 491
against 200 in the flow's check) and the scan input of channel 0's
``word_q[7]`` (209). The stage now states the nets that stay open after
its rounds (FLW-0055) instead of leaving them to the report. Shift hold on
the flow's extraction::

   Extracted after repair:  fast  setup WNS  10.361 TNS  0.000  hold WNS  0.065 TNS  0.000
   route: 0 markers

Sign-off
========

``signoff run`` ended SIGNOFF OPEN with 28 checks passed and ``antenna``
open on the two nets above (209.19 and 491.05 against 200). Every timing,
clock and electrical item passes at every mode and corner.

=====================  ==========================  ==========================
Figure                 ``route_eco_shift``         This run
=====================  ==========================  ==========================
Setup, func, slow      +0.536 ns                   +0.842 ns
Setup, shift, slow     +6.825 ns                   +6.827 ns
Hold, func, fast       +0.025 ns                   +0.051 ns
Hold, shift, fast      +0.046 ns                   +0.059 ns
Hold, typical          +0.123 ns                   +0.109 ns
Clock slew, typical    112.8 ps                    112.3 ps
Port skew              0.385 ns                    0.383 ns
Slew and capacitance   8 slew misses               none
Fanout                 2 clock buffers at 16       none
Antenna nets           0                           2
Utilization            52.2%                       52.2%
Power, x4 traffic      58.4 mW                     58.4 mW
IR drop, VDD           0.25%                       0.25%
DRC, LVS               pass                        pass
=====================  ==========================  ==========================

Coverage is 98.8% of lines and 98.7% of branches, and 29 of 30 mutants
(19 of 20 in control) were caught. The figures are recorded in
``runs/signoff.csv``.

``make signoff`` ended "signoff: 9 passed, 0 failed". The scan shift,
capture, BIST (a stuck cell in each channel) and four-state reset
simulations on the final netlist pass with no delays and with the slow and
fast SDF. ``scripts/check_current_density`` passes every wire, via and pad
(worst wire 36.7% and worst pad 50.1% of the bound at 1.25 times the
58.4 mW peak), ``scripts/check_floorplan.py`` passes its seven checks, and
the latency is 10 core cycles in x1, x2 and x4.

Open
====

The two antenna nets are long Metal2 runs that the full detailed reroute
of the ECO made, and diodes did not clear them in three rounds. Repair
with jumpers to a higher layer, or more rounds, has not been tried.
