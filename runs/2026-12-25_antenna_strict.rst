=====================================
Stricter Antenna Deck as a Target
=====================================

.. note::

   The commits named in this record were made on a side branch from 373337c and taken into main with the same content as: 0561d7b as d159058, 0fa6654 as 909c4db. The figures come from the side branch's commits.

The partition's abstract places each input's gate on the layer at which the
block's own wiring reaches it, so the top's wiring below that layer is judged
against no gate. The kit's KLayout antenna deck does not close the gap: it
takes any diffusion on a gate's net as a protection diode, the driver's
drain too, even where only a higher metal joins the driver to the gate, and
then applies the ratio with a diode (20,000). The stricter copy of the deck
counts a layer's metal against the gate until a diode is joined at or below
that layer, and applies the ratio without a diode (200) everywhere.

``make antenna-strict`` writes that copy into build/checks/antenna_strict at
each run from the kit's deck by the same sed edits that were used by hand
before, and checks that exactly the four edited lines changed. It then runs
KLayout in batch on the top's 6_final.gds (top cell kde_engine) and reads the
report database. The check fails if the kit's deck or the layout is missing,
if an edit did not apply, if KLayout stops or runs past 1,200 s, if the
report lacks any of the deck's 31 rules, or if it holds any marker. It prints
the markers of each rule, with the largest ratio of a failing rule. The
deck's limit of 200 stands without an allowance, because the release layout
needs none.

1 Runs
------

Each run below is ``make antenna-strict LAYOUT_THREADS=4`` at commit 0561d7b,
with ANTENNA_GDS and ANTENNA_DIR set for the scratch layouts. Table 1 gives
the layouts and results.

.. table:: Table 1. Stricter deck on the top (deck time on 4 threads, mostly one core busy)

   ====  ==================================================  ==============  =======  ========  ======
   Run   Top layout (6_final.def)                            Antenna cells   Markers  Time      Result
   ====  ==================================================  ==============  =======  ========  ======
   K1    Release 1.1 (d5c8de65)                              558             0        265 s     PASS
   K2    Without the project's diodes and repair (092ff780)  55              0        248 s     PASS
   K3    Without antenna cells or cure (fd7143bd)            0               1,114    243 s     FAIL
   ====  ==================================================  ==============  =======  ========  ======

K1 reads the routed top in build/, equal to release 1.1. Its 558 antenna
cells are the 508 diodes beside the partitions' inputs and 50 from repair.

.. code-block:: text

   PASS  stricter deck build/checks/antenna_strict/antenna_strict.drc: 4 lines changed
   deck ran 265 s on /work/wt_f5/build/kde_engine/results/ihp-sg13g2/kde_engine/base/6_final.gds, exit 0
   PASS  stricter antenna deck: 0 markers on kde_engine in 31 rules

2 Layouts Without Antenna Cells
-------------------------------

Both scratch layouts were built in a clone of this branch at commit 0fa6654,
with build/ pointing to a copy of the release build (both levels) under
/var/cache, and ``make kde_engine-final LAYOUT_THREADS=4`` (52 to 57 s each).
Only the top's config.mk was changed there, and the change was not
committed to this branch. The placement equals the release's (3_place.def
6ccc4d76 in both).

- K2: PRE_GLOBAL_ROUTE_TCL (diodes.tcl) and POST_DETAIL_ROUTE_TCL
  (antennas.tcl) removed, with SKIP_ANTENNA_REPAIR and
  SKIP_ANTENNA_REPAIR_POST_DRT set to 1. The router still cures antennas
  within detailed routing against the partitions' abstracts, by jumpers and
  55 diodes, and ends with none left by its own check.
- K3: as K2, and DETAILED_ROUTE_ARGS set to turn that cure off as well. No
  antenna cell is placed, and the router's own check leaves 119 nets over
  the limit.

K2 is clean under the stricter deck, so the deck was not seen to fail on a
layout that lacks only the project's antenna handling. K3 fails:

.. code-block:: text

   Ant.b_Metal3        142   largest ratio 1034.5
   Ant.b_Metal4        214   largest ratio 1035.2
   Ant.b_Metal5        240   largest ratio 1035.2
   Ant.b_TopMetal1     259   largest ratio 1035.2
   Ant.b_TopMetal2     259   largest ratio 1035.2
   FAIL  stricter antenna deck: 1114 markers on kde_engine

The kit's deck as shipped was also run by hand on the K3 layout
(``klayout -b -r .../antenna.drc`` with the same input, top cell and 4
threads, 286 s). Table 2 compares the two decks by rule. The rules not listed
have no marker in either.

.. table:: Table 2. Markers on the K3 layout by rule

   ===============  =============  ==========
   Rule             Stricter deck  Kit's deck
   ===============  =============  ==========
   Ant.b_Metal3     142            12
   Ant.b_Metal4     214            18
   Ant.b_Metal5     240            40
   Ant.b_TopMetal1  259            59
   Ant.b_TopMetal2  259            59
   ===============  =============  ==========

Since the cumulative ratio only grows with each layer, the 259 markers of
Ant.b_TopMetal2 are the gates that break the limit on some layer. Read from
the two report databases against the partitions' outlines, 16 of the 259
gates lie inside a partition (ratios 225 to 472), and none of the kit deck's
59. Every gate that the kit's deck marks is marked by the stricter deck too.
The kit's deck applies the limit of 200 only to nets with no diffusion at
all. The ratios of the stricter deck run from 202 to 1,035, and 42 gates lie
below 220, so an allowance up to 220 would still leave 217.

Note that the first build of K2 was copied one folder deeper than the
release build, with the GDS merge's technology file copied as well. Its LEF
paths, relative to the DEF's folder, then missed, so the merge placed the
map SRAMs as empty macros 191.34 um too low. The deck spent 17 minutes in its
derivations on that GDS, and the target failed with ``FAIL  deck ran past
1200 s``. K2 and K3 were built again at the release build's depth, with the
technology file written anew, and their SRAMs stand where the release's do.

3 Failures Seen
---------------

Besides K3 and the time limit above, each way of failing was seen once at
commit 0561d7b or before it:

- ANTENNA_TIMEOUT=20 on the release layout: ``FAIL  deck ran past 20 s``
  after 25 s.
- A layout that does not exist: ``FAIL  no layout ...``.
- A kit deck that does not exist: sed stops the target.
- The kit's deck itself in place of the copy: ``FAIL  transform 'diode flag
  held at 0' changed 0 lines, not 1``. The edits without the third sed
  expression: ``FAIL  transform 'layer ratio 0 once a diode is joined'
  changed 0 lines, not 1``.
- A report database that does not exist, and one for another top cell:
  ``FAIL  cannot read ...`` and ``FAIL  ... reports on cell 'kde_engine',
  not ...``.

4 Place in Sign-Off
-------------------

The check now runs in ``make final-checks``, and so in ``make signoff`` and
``make release`` (commit 0561d7b). Sign-off judges antennas from the blocks'
LEF, and on K3 the kit's deck marked none of the 16 partition gates that the
stricter deck found. The stricter deck is therefore the only check that
reads the partitions' inputs in the GDS. The protection of those inputs
comes from flow scripts that a change to the top's layout can alter, such as
the spare cells now being added. It costs about 4.5 minutes on one core
after both levels are signed off.

5 Not Checked
-------------

``make signoff`` was not run with the new final-checks, only the target on
its own. The scratch layouts were not signed off. The runs do not show
which of the project's measures the top needs under this deck, since K2,
without them, was clean.
