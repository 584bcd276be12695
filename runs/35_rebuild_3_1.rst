.. ============================================================================
.. 35_rebuild_3_1.rst : release 3.1 rebuilt after the shared scripts changed
.. ============================================================================

============================================================
Run 35: release 3.1 rebuilt after the shared scripts changed
============================================================

The derivative on the 64x64 register file needs the shared layout scripts to
find four-deep columns and 24 macro clock gates. The bank's floorplan had
paired macros by the net on ``wdata_in[0]``, which joins four macros in the
derivative, and the clock-tree script expected 12 gates. Both now find the
pairs from the design's structure and take their counts from each design's
settings, the bank's width can be fixed by a setting, the grid can stand one
strap pair in each narrow channel, the macro derate takes every register-file
macro, and the make files take the array and configurations from variables
whose defaults are release 3.1's.

Release 3.1 was built from a clean clone of each of two commits with
``make gds-bank views-bank gds-top`` at the default four threads (eight for
detailed routing), and every file below was compared byte for byte with the
release build of run 34.

======================================= ============ ============
File                                    4c4d759      8da6cf7
======================================= ============ ============
bank synthesized netlist                identical    identical
bank placed DEF (``5_place.def``)       identical    identical
bank final DEF                          identical    identical
top synthesized netlist                 identical    identical
top placed DEF (``4_place.def``)        identical    identical
top clock-tree DEF (``5_cts.def``)      identical    identical
top global-route DEF                    identical    identical
top final DEF                           identical    identical
======================================= ============ ============

Commit 4c4d759 holds the pairing, gate-count and grid changes; 8da6cf7 adds
the fixed width, the make variables and the floorplan check's column items.
The first derivative layout (run 38) was made after both. Later changes to
shared scripts are guarded by settings that release 3.1 does not set, and the
release run rebuilds 3.1 from the head again (run 40).

The floorplan check's new items were seen to fail once each on the
derivative's placed bank: with the macros of two columns swapped the
orientation item fails on "the macros of a column do not stand side by
side" and on three pairs that do not face, and judged with release 3.1's
settings the macro count and orientation items fail (0 of
``fakeregfile_128x64``, 6 expected). Sign-off was not run on these builds.
