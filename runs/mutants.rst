=====================================
Mutants of the RTL against the bench
=====================================

The first mutant run caught 24 of the 30 mutants drawn over all modules (26
needed) and 18 of the 20 in control logic. The survivors included the BIST
comparison stuck at "no mismatch", which no good memory can show, and a
frame synchronizer without reset, which the reset release flushes in most
random starts.

Three tests followed. A project model of the SRAM
(``tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv``) behaves as the kit's and,
only when the bench gives ``+sram_fault``, puts one stuck cell into one BIST
pass of the channel that the plusarg names. The run ``test=bist_fault``
expects ``bist_fail`` in each channel in turn, then a clean pass, and
re-enters BIST after only six cycles with ``bist_en`` low. The scan run now
loads all ones and all zeros, pulses ``rst_n`` in test mode and checks that
every flip-flop unloads its reset value. Mutants inside ``pmx_lockup`` are
kept out, because a lockup latch only delays scan data by half a cycle
against clock skew, which a zero-delay simulation cannot show.

The last run on the frozen RTL (``signoff run --only
lock,design,bench,coverage,mutants``) passed every item, with coverage at
98.7% of lines and 98.7% of branches. Five mutants survived it.

Two of them were in ``pmx_merge`` logic that no input reaches, and the RTL
change after the freeze took that logic out (case R15 of the Lough-PMX
design review).

* A position bit of a strobe on edge 0, inverted. The merge now takes
  strobes from edges 1 and up only, because no format puts a strobe on
  edge 0.
* ``several`` of the carried set, counting no pair. The ``several_strobes``
  field and its function are gone, because a symbol gives at most one strobe
  and so neither set of a channel can hold two.

The RTL change after the freeze was first checked in a copy whose bench had
its scan chain lengths. That run caught 29 of 30 mutants, the last proved
equivalent (a position bit of edge 0 in the strobe gather, which still looped
over edge 0 although it fed nothing), and 18 of 20 in control logic.
``spi_req`` stuck in the busy flag of ``pmx_channel`` was caught there, by
``test=bist``. The read-back stage holds the request one cycle longer, up to
a ``beat`` edge, so a channel without its busy flag repeats an SRAM write at
the edge where the register block replaces the held word with the band's
read data, and that stale word is written. Three mutants survived: the BIST
``element`` bit, the channel's read-data gate held open and the read-back
stage's data gate held open (``!rst_n`` inverted in its enable).

The fixes of cases R16 and R18 of the Lough-PMX design review changed both
places. The strobe gather now loops over edges 1 and up only, so the
equivalent mutant went with its logic. The read-back stage now registers its
data already qualified by its done bit, and loads zero in the cycle after a
result, so a data gate held open loads the same zeros from reset on. The new
draw does not hold that mutant, so it was not run again.

The last run (``signoff run --only lock,design,bench,coverage,mutants`` on
the RTL with these fixes) passed every item.

=====================  ==================================================
Item                   Result
=====================  ==================================================
Bench                  16 of 16 items, every run ``BENCH PASS``
Coverage               98.8% of lines (570 of 577), 98.7% of branches
                       (308 of 312)
Mutants, all modules   29 of 30 caught (96.7%), none proved equivalent
Mutants, control       19 of 20 caught (95%)
=====================  ==================================================

Coverage misses four branches. One of them is the drop of an SRAM access
that ``bist_active`` reaches while the access waits (``pmx_regs``, the
``bist_active`` test in the waiting state). No bench run starts BIST during
an SRAM access, so that timing, which the Lough-PMX interface document
gives, is not tested. The others are ``bist_en`` falling while the BIST
controller drains its last reads, the SPI bit counter at its last value, and
a read whose acknowledge comes too late for the slave.

Two mutants survive, and for each no input at the pins can show it.

====================================================  ==============================================
Survivor                                              Why no pin-level test reaches it
====================================================  ==============================================
``pmx_mbist``: ``element`` bit 1 stuck in the test    ``element`` reaches that code only on the last
for the down(r1, w0) element                          March operation and is reset at the next entry,
                                                      so it changes only idle BIST address pins
``pmx_channel``: read-data clock gate held open       a power-saving enable; the band's read-back
(``beat && spi_launch_q`` stuck at 1)                 stage takes the read data at the edge after
                                                      ``spi_done``, before the register loads again
====================================================  ==============================================

Release 2.1's bench
===================

Release 2.1's bench patch (``eco/metal_150/tb.patch``) kills both
survivors with a scan capture in the ``scan`` run. Sign-off's design check
rejects a bench that reaches inside the design, a ``bind`` included
(``bench/inside``), and the mutants run on a flattened netlist, so the test
works through the scan ports. It loads the BIST controller into the March
state at element codes 2, 4 and 6 and every channel's read data, sets the
register block's ``read`` flag, captures one core cycle and unloads. Each
collar must have taken the expected data of its element, and each
channel's read data must still hold its loaded word, because its gate is
closed without a launch::

   PASS  mutants      3 of 3 items passed
   all pass 100 % (at least 85), 30 of 30 caught
   control pass 100 % (at least 70), 20 of 20 caught

``element`` bit 1 matters only from a scan-loaded state, and the held-open
gate only in a test-mode capture, so both are killed only there. The test
counts flop positions from the RTL's stitching, so a new stitching order
fails it loudly on the good design, except for the ``read`` flag, whose
position only the killed mutant confirms. Releases 1.0 to 2.0 keep their
bench, which is locked, and their two survivors.
