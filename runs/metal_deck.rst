==================================================
The stricter antenna deck on release 2.0's GDS
==================================================

This run is ``scripts/check_antenna_deck`` on the GDS of release 2.0 from
run ``signoff_clean`` (commit f1933d9), with its final DEF, before any work
on release 2.1. It gives the nets that release 2.1 repairs and shows the
check failing on a bad input. It took 19 minutes, 18.6 of them in the deck,
on one core::

   check_antenna_deck: marked nets, worst ratio each:
     net net6538, ...g_channel\[6\]...u_macro pin A_BIST_ADDR[6] (traced, internal ratio 54.065721): ratio 247.0 from Ant.b_Metal3, 2 gates 0.201 um2
     net net6576, ...g_channel\[5\]...u_macro pin A_BIST_ADDR[5] (traced, internal ratio 68.925566): ratio 213.6 from Ant.b_Metal4, 2 gates 0.201 um2
     net net6977, ...g_channel\[4\]...u_macro pin A_DIN[0] (traced, internal ratio 9.838188): ratio 204.7 from Ant.b_Metal3, 2 gates 0.201 um2
   check_antenna_deck: FAIL: 28 marked items over their limit on 3 nets

The ratios are those that run ``signoff_full`` recorded. Every marked gate
lies inside an SRAM, about equally far from two input pins, so the record of
``signoff_full`` named the nearer pin by distance, ``A_ADDR[6]`` for channel
6 and ``A_BIST_ADDR[3]`` or ``A_ADDR[2]`` for channel 5. The check traces
each gate through a flattened copy of the SRAM's own layout to the pin that
is wired to it, which gives ``A_BIST_ADDR[6]`` and ``A_BIST_ADDR[5]``. The
net of ``A_ADDR[6]`` already reaches its pin from Metal5.

The flow's own antenna check reads these nets at 192.7, 144.3 and 194.5 on
the layer that the deck marks (``check_antennas -net -verbose`` on release
2.0's final database). Each deck figure is that ratio plus the pin's own
ratio in the SRAM view, within 0.5, so the flow's figure serves as the aim
of the repair.

The view's own ratios (``ANTENNAMAXAREACAR``) reach 70.25 on ``A_ADDR[5]``
and 68.93 on ``A_BIST_ADDR[5]``, not 55.4 as the change plan assumed. An aim
of 144 would let a net into ``A_ADDR[5]`` reach about 214, so release 2.1
aims at 129 (200 less 70.25, rounded down) on the repaired nets.

What was not run: the deck's threads option gave no speed-up, and the
check's handling of items inside sub-cells is not exercised here, because
every item of this GDS lies in the top cell.
