=====================================
Release 2.2, first full layout
=====================================

This run laid out release 2.2 from synthesis with ``make rev3-gds`` in a
folder that already held releases 1.0 and 2.0, from the sources of commit
7742848, and signed it off with ``make rev3-steps SIGNOFF_ARGS=--record``.
Its build folder was lost afterwards, so the figures below are those read
from its reports at the time. A first attempt (run ``rev3_first``) had been
stopped in the detailed route once the bench failed the scan run, which
left the new reset synchronizer without a reset in test mode.

Result
======

Sign-off ended SIGNOFF FAIL with 28 checks passing and ``slack`` failing,
and the project's scripts gave "8 passed, 3 failed": the sign-off run
itself, the SDF simulations and the stricter antenna deck.

Four recovery endpoints failed, the two flip-flops of the core's reset
synchronizer at -0.916 ns and those of the pattern domain's at -0.831 ns.
Hold repair in mode shift had put five delay cells (``hold7700``,
``hold7717``, ``hold7960``, ``hold7961`` and ``hold8137``, about 3.8 ns) on
the trunk of ``rst_n``. In that mode the pin reached the D input of the
SRAM drivers' new reset synchronizer with no clock latency against the
flip-flop's, and the repair delayed the trunk that also carries the
asynchronous assertion of every other synchronizer. In func the bound of
one core period from ``rst_n`` then failed.

The capture simulation with the slow SDF read 1 where the RTL gives 0 in
pattern 0, chain 13, flip-flop 155 from the end, in the SPI slave. The runs
without delays and with the fast SDF passed. The SPI slave takes ``rst_n``
directly, so the delayed trunk is a likely cause, but the run was not taken
further before the folder was lost.

The stricter antenna deck marked 8 nets into SRAM inputs over 200: 261.7
(channel 1, ``A_BIST_ADDR[5]``, ``net6652``), 258.0 (channel 3,
``A_BIST_ADDR[7]``, ``net6574``), 210.9, 208.6, 207.3, 206.4, 202.2 and
200.3. Release 2.1's jumpers were made for release 2.0's routes and do not
carry over to a new layout.

Figures
=======

=====================================  ==========================
Figure                                 Run ``rev3_build``
=====================================  ==========================
Setup, register paths, func slow       +0.015 ns (``bist_active`` to ``u_merge_0`` collision bit 2)
Hold, every mode                       +0.064 ns (shift, fast)
Bound of ``bist_en``, slow extraction  +1.596 ns (``scripts/check_bist_en_bound``)
Placed cells, fillers aside            24,055 (17,341 logic cells)
Cell area                              427,240 um2, 51.25% of the core
Power, x4 workload, slow               66.68 mW (pads 28.71, SRAMs 9.86)
Static IR drop                         0.275% (2.97 mV)
Clock slew, typical                    115.1 ps
Port registers against their mean      0.529 ns (shift)
DRC, LVS                               none, pass
Coverage                               98.72% of lines, 98.53% of branches
Mutants                                30 of 30, 20 of 20
=====================================  ==========================

What followed
=============

The SRAM drivers' reset synchronizer now takes the core reset instead of the
pin. That also mends a reset that the first form missed (an ``rst_n`` pulse
between two ``clk`` edges, see ``runs/rev3_tests.rst``), and it leaves no
data input on the ``rst_n`` trunk, as in release 2.0. A stage between the ECO
and the final database (``eco/rev3_150/patch.tcl``) jumpers every SRAM
input whose flow ratio and the SRAM's own ratio together pass 200 (run
``rev3_second``).
