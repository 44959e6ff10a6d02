=============================
Lough-PMX power integrity
=============================

Lough-PMX draws its core supply through six ``VDD`` and six ``VSS`` pads,
two on the north side, two on the south side and one at mid-height of each
long side. The grid that joins them to the cells and SRAMs is described in
the Lough-PMX specification, section Power grid, which also derives the DC
limit of each supply pad. This document gives the measured power, static
drop and current density that chip integration needs.

The figures come from the full sign-off of run ``route_eco_upsize`` and from
``scripts/check_current_density`` on its final database and currents.

From releases 1.0.3, 1.1.2, 2.0.2 and 2.2.1 on, the core ring's ``VDD``
line in TopMetal2 is 7 um wide on the north and south sides instead of
10 um, and full width only at its TopVia2 arrays (the specification,
section Power grid). Run ``ring_spacing`` gave release 1.0.3 a static
drop of 2.74 mV on ``VDD`` (2.73 mV below, in run ``route_eco_upsize``),
TopVia2's worst array at 4.7% and TopMetal2's worst wire, a strap, at 3.6%
of the bound, as below.

Peak workload
=============

Peak power is that of the sustained x4 run with a new timing set in every
vector. Bench run ``test=workload`` sets CONTROL to x4, loads 16 timing sets
into every channel and sends 2,000 vectors at one vector per two core
cycles, each with a timing-set index that differs from the one before. Its
steady traffic lasts from ``FIGURE steady_start_ns`` (465,884 ns) to
``FIGURE steady_end_ns`` (494,958 ns). Before that the run loads the SRAMs
over SPI for about 466 us with the core clock running. The sign-off
configuration counts power over the steady traffic alone (``[power]`` with
``from_ns`` and ``to_ns`` in ``signoff/lough_pmx.toml``).

=========================  ==================
Item                       Steady x4 traffic
=========================  ==================
Total power                58.4 mW
Pad cells                  26.3 mW
SRAMs                      9.04 mW
Core rails, at 1.25x       37.1 mA on each
=========================  ==================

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
``VDD`` static drop             2.73 mV (0.25%)   3.41 mV (0.32%)       2% (21.6 mV)
``VSS`` static drop             2.09 mV (0.19%)   2.61 mV (0.24%)       2% (21.6 mV)
Worst wire or via                                 36.3% of the bound    the bound
Worst ``VDD`` pad                                 11.10 mA (1.8%)       616 mA
Worst ``VSS`` pad                                 12.89 mA (50.1%)      25.8 mA
==============================  ================  ====================  ==============

The bound is 70% of the DC limit. Feeding each rail at all six pads matters.
With the single pad per rail of run ``route_margins``, the ``VDD`` drop at
that run's whole-run power (24.3 mW) was 7.79 mV, and that pad carried all
21.9 mA at 1.25 times that power.

.. figure:: images/lough_pmx_ir_drop.png
   :width: 300px

   Static drop of ``VDD`` at peak power, worst per 10 um square, in run
   ``route_eco_upsize``. The SRAM columns show only their pin nodes. Drawn by
   ``scripts/plot_ir.py``.

The drop is largest in the logic strip between the mid-height pads and the
end pads, and the ends of the core sit near the pads' potential.

Supply pads
-----------

The mid-height pads carry about 30% of their rail each and the end pads
about 10%. The east ``VSS`` pad is the most loaded against its limit,
because the VSS pad's limit is set by a single row of 92 Via3 cuts. The
currents are at 1.25 times peak power.

====================  =====  ========  =====  ============
Pad                   Side   At 1.25x  Share  Of the bound
====================  =====  ========  =====  ============
``u_pad_vdd_west0``   West   11.10 mA  29.9%  1.8%
``u_pad_vdd_east0``   East   10.94 mA  29.5%  1.8%
``u_pad_vdd_north0``  North  3.92 mA   10.6%  0.6%
``u_pad_vdd_north1``  North  3.94 mA   10.6%  0.6%
``u_pad_vdd_south0``  South  3.55 mA   9.6%   0.6%
``u_pad_vdd_south1``  South  3.69 mA   9.9%   0.6%
``u_pad_vss_west0``   West   12.52 mA  33.7%  48.6%
``u_pad_vss_east0``   East   12.89 mA  34.7%  50.1%
``u_pad_vss_north0``  North  2.70 mA   7.3%   10.5%
``u_pad_vss_north1``  North  2.81 mA   7.6%   10.9%
``u_pad_vss_south0``  South  3.10 mA   8.3%   12.0%
``u_pad_vss_south1``  South  3.11 mA   8.4%   12.1%
====================  =====  ========  =====  ============

The bound of a ``VDD`` pad is 616 mA (70% of 880 mA) and that of a ``VSS``
pad 25.8 mA (70% of 36.8 mA).

Straps and vias
---------------

The table lists the worst segment or via of each layer at 1.25 times peak
power. On Metal3 to Metal5 and on TopMetal1 the worst item is a rail of the
pad ring.

=========  ================  ============  ===========================================
Layer      At 1.25x          Of the bound  Item
=========  ================  ============  ===========================================
Metal1     0.254 mA/um       36.3%         Cell pin (``sg13g2_nand3_1``, 0.26 um)
Via1       0.019 mA per cut  6.9%          12-cut array of a rail's stacked via
Metal2     0.035 mA/um       2.5%          Via landing
Via2       0.011 mA per cut  4.0%          12-cut array
Metal3     0.084 mA/um       6.0%          Pad ring rail, 18 um
Via3       0.011 mA per cut  4.0%          12-cut array
Metal4     0.084 mA/um       6.0%          Pad ring rail, 15.8 um
Via4       0.014 mA per cut  5.1%          60-cut array of an SRAM pin's stacked via
Metal5     0.084 mA/um       6.0%          Pad ring rail, 18 um
TopVia1    0.021 mA per cut  2.2%          5-cut array
TopMetal1  0.909 mA/um       8.7%          Pad ring rail at a corner cell
TopVia2    0.327 mA per cut  4.7%          10-cut array on the core ring
TopMetal2  0.408 mA/um       3.6%          Core strap, 5 um
=========  ================  ============  ===========================================

Sources of the figures
======================

Every power figure rests on the cells' and the SRAM's slow-corner Liberty.
The SRAM's share (9.04 mW at peak) rests on the SRAM's Liberty power alone,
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

* pdngen adds no strap to a ``VDD`` pad, whose TopMetal2 obstruction covers
  its ``VDD`` rail. A ``VDD`` pad's current reaches the core ring through the
  pad ring's rails and the straps of the neighbouring cells, which the
  results above include.
