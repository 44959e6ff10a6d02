=============================
Lough-PMX power integrity
=============================

Lough-PMX draws its core supply through six ``VDD`` and six ``VSS`` pads,
two on the north side, two on the south side and one at mid-height of each
long side. The grid that joins them to the cells and SRAMs is described in
the Lough-PMX specification, section Power grid, which also derives the DC
limit of each supply pad. This document gives the measured power, static
drop and current density that chip integration needs.

The figures come from a scratch run on the route_margins database with all
pads as pins. The final database of run ``route_margins`` was taken as it
is, every core supply bond pad was added to its port's pin by the commands of
the power grid stage (``flow/pdn.tcl``), and the sign-off's ``power`` and
``ir`` checks were run on it. The next full run replaces these figures.

Peak workload
=============

Peak power is that of the sustained x4 run with a new timing set in every
vector. Bench run ``test=workload`` sets CONTROL to x4, loads 16 timing sets
into every channel and sends 2,000 vectors at one vector per two core
cycles, each with a timing-set index that differs from the one before. Its
steady traffic lasts from ``FIGURE steady_start_ns`` (465,884 ns) to
``FIGURE steady_end_ns`` (494,958 ns). Before that the run loads the SRAMs
over SPI for about 466 us with the core clock running.

The power below is counted over the steady traffic alone. The sign-off
configuration in ``signoff/lough_pmx.toml`` sets no window yet, so its
``power`` check averages the whole run of 498 us and reports 24.3 mW, well
below the peak. You get the peak from the sign-off command once its
``[power]`` table has ``from_ns = "steady_start_ns"`` and
``to_ns = "steady_end_ns"``.

=========================  ==================  ====================
Item                       Steady x4 traffic   Whole run (498 us)
=========================  ==================  ====================
Total power                59.8 mW             24.3 mW
Core rails (cells, SRAMs)  33.5 mW, 31.0 mA    18.9 mW, 17.5 mA
Of which SRAMs             9.17 mW             0.10 mW
Pad cells                  26.3 mW             5.34 mW
=========================  ==================  ====================

Power is taken at the slow corner (1.08 V, 125 C) with extracted parasitics
and the activity of the bench run on the final netlist, without glitches.
The pad cells' own power is left out of the static analysis.

Results
=======

The specification's limits are a static drop within 2% of the supply on
each core rail and a current within 70% of the DC limit in every strap, via
and pad, both at 1.25 times peak power. Figures at 1.25 times peak are the
peak figures scaled, since drop and current are linear in power.

==============================  ================  ====================  ==============
Result                          At peak           At 1.25 times peak    Limit
==============================  ================  ====================  ==============
``VDD`` static drop             3.38 mV (0.31%)   4.23 mV (0.39%)       2% (21.6 mV)
``VSS`` static drop             2.32 mV (0.21%)   2.90 mV (0.27%)       2% (21.6 mV)
Worst wire or via               34.9% of bound    43.6% of the bound    the bound
Worst ``VDD`` pad               9.22 mA           11.52 mA (1.9%)       616 mA
Worst ``VSS`` pad               10.86 mA          13.58 mA (52.7%)      25.8 mA
==============================  ================  ====================  ==============

The bound is 70% of the DC limit. Feeding each rail at all six pads matters.
With the single pad per rail of run ``route_margins``, the ``VDD`` drop at
the whole-run power was 7.79 mV, and that pad carried all 21.9 mA at 1.25
times that power. Fed at six pads, the same power gives 2.55 mV.

.. figure:: images/lough_pmx_ir_drop.png
   :width: 300px

   Static drop of ``VDD`` at peak power, worst per 10 um square, from the
   scratch run on the route_margins database with all pads as pins. The SRAM
   columns show only their pin nodes. Drawn by ``scripts/plot_ir.py``.

The drop is largest in the logic strip between the mid-height pads and the
end pads, and the ends of the core sit near the pads' potential.

Supply pads
-----------

The mid-height pads carry about 30% of their rail each and the end pads
about 10%. The east ``VSS`` pad is the most loaded against its limit,
because the VSS pad's limit is set by a single row of 92 Via3 cuts.

====================  =====  ========  ========  =====  ============
Pad                   Side   At peak   At 1.25x  Share  Of the bound
====================  =====  ========  ========  =====  ============
``u_pad_vdd_west0``   West   9.22 mA   11.52 mA  29.7%  1.9%
``u_pad_vdd_east0``   East   9.17 mA   11.46 mA  29.6%  1.9%
``u_pad_vdd_north0``  North  3.04 mA   3.80 mA   9.8%   0.6%
``u_pad_vdd_north1``  North  3.06 mA   3.82 mA   9.9%   0.6%
``u_pad_vdd_south0``  South  3.15 mA   3.93 mA   10.1%  0.6%
``u_pad_vdd_south1``  South  3.38 mA   4.23 mA   10.9%  0.7%
``u_pad_vss_west0``   West   10.32 mA  12.90 mA  33.3%  50.1%
``u_pad_vss_east0``   East   10.86 mA  13.58 mA  35.0%  52.7%
``u_pad_vss_north0``  North  2.00 mA   2.50 mA   6.5%   9.7%
``u_pad_vss_north1``  North  2.09 mA   2.62 mA   6.8%   10.2%
``u_pad_vss_south0``  South  2.82 mA   3.52 mA   9.1%   13.7%
``u_pad_vss_south1``  South  2.91 mA   3.64 mA   9.4%   14.1%
====================  =====  ========  ========  =====  ============

The bound of a ``VDD`` pad is 616 mA (70% of 880 mA) and that of a ``VSS``
pad 25.8 mA (70% of 36.8 mA).

Straps and vias
---------------

The table lists the worst segment or via of each layer at 1.25 times peak
power. On Metal3 to Metal5 and on TopMetal1 the worst item is a rail of the
pad ring, which carries the ``VDD`` pads' current to the straps of their
neighbours.

=========  ================  ============  ===========================================
Layer      At 1.25x          Of the bound  Item
=========  ================  ============  ===========================================
Metal1     0.305 mA/um       43.6%         Cell pin (``sg13g2_buf_2``, 0.26 um)
Via1       0.021 mA per cut  7.4%          12-cut array of a rail's stacked via
Metal2     0.035 mA/um       2.5%          Via landing
Via2       0.013 mA per cut  4.7%          12-cut array
Metal3     0.088 mA/um       6.3%          Pad ring rail, 18 um
Via3       0.013 mA per cut  4.7%          12-cut array
Metal4     0.088 mA/um       6.3%          Pad ring rail, 15.8 um
Via4       0.014 mA per cut  5.0%          60-cut array of an SRAM pin's stacked via
Metal5     0.088 mA/um       6.3%          Pad ring rail, 18 um
TopVia1    0.025 mA per cut  2.5%          5-cut array
TopMetal1  0.862 mA/um       8.2%          Pad ring rail at a corner cell
TopVia2    0.345 mA per cut  4.9%          10-cut array on the core ring
TopMetal2  0.430 mA/um       3.8%          Core strap, 5 um
=========  ================  ============  ===========================================

Sources of the figures
======================

Every power figure rests on the cells' and the SRAM's slow-corner Liberty.
The SRAM's share (9.17 mW at peak) rests on the SRAM's Liberty power alone,
which gives a fixed energy per access (32 pJ for a read). The drop and every
current carry that share too.

These parts are estimates:

* Glitch power is left out, because the activity comes from a simulation
  without cell delays.
* The pad cells' own current on the core rails is left out of the static
  analysis.
* The static analysis treats each pad cell's supply pin as one node, so the
  split between the pads leaves out the pad's internal metal.
* The pad limits are derived from the pad cells' metal, because the kit
  states none, and every DC limit is used at 125 C without derating, as the
  specification explains in section Power grid.

Regenerating the figures
========================

The sign-off's ``power`` and ``ir`` checks write the currents and voltages
of every segment to their ``ir`` folder. The project's current-density
check reads them with the database and prints every figure in the tables
above, including the pad limits, each pad's current, the worst item of each
layer and a summary of power and drop::

   scripts/check_current_density build/flow/6_final.odb build/signoff/lough_pmx/ir

The picture is drawn from the same folder::

   scripts/plot_ir.py build/signoff/lough_pmx/ir doc/images/lough_pmx_ir_drop.png \
     --title "VDD static drop at peak power"

Open points
===========

* The sign-off's power window is not set, so ``make signoff`` still
  reports the whole-run power (24.3 mW) and its drop.
* The figures are from the scratch run, not from a full flow run with the
  new supply pins.
* pdngen adds no strap to a ``VDD`` pad, whose TopMetal2 obstruction covers
  its ``VDD`` rail. A ``VDD`` pad's current reaches the core ring through the
  pad ring's rails and the straps of the neighbouring cells, which the
  results above include.
