.. ===========================================================================
.. fingerprint_digest.rst  Stage fingerprints judged by a layout digest
.. ===========================================================================

===============================================
Run Record: Stage Fingerprints by Layout Digest
===============================================

1. Finding
==========

The stage fingerprints compared the sha1 of each stage database file. A
second fresh clone of commit c4a1d73, built as the clean run of release
1.0.1 was, gave the same figures at every stage and the same GDS, but
other database checksums from the global route on, the repair stage's
final database included. The comparison against the signing run therefore
failed it, although only the files differed:

.. code-block:: text

   python3 tests/flow/fingerprints.py compare runs/fingerprints.csv <second clone>   (commit 05add03)

   5_1_grt                2557f67bb58412e3440a   bf02e4193161a77026f9
   eco                    891bc3d2fdd026b11af8   acd843927d5c1eadc168
   fingerprints: first departure at 5_1_grt: odb checksum only (cells, wire, vias and slack equal)
   fingerprints: FAIL the build departs from runs/fingerprints.csv

2. The Varying List
===================

The two global route databases of commit c4a1d73 have the same length and
differ in nine regions. Each region was placed by the names stored near it,
and the objects were then read in openroad from both files. Every
difference lies in the pin access data that the stage stores, which is not
layout:

- In the master BUFx6f_ASAP7_75t_SL, the access point lists of its two pin
  access patterns (16 and 22 ids for one pin) are stored in the other
  order.
- The two instances of that master (``u_seed_match/place5776`` and
  ``u_muon_queue/place7871``) have their pin access index swapped, 0 and 1
  against 1 and 0.
- The instances' pins name other access point ids for the same points
  (pin A at (27, 45) is access point 16301 in one file and 16307 in the
  other).
- In the block's access point table, each access point holds the list of
  instance pins that take it as preferred, and those lists follow the ids.

The list of 824 against 821 entries that the closure record describes
(Run Record: Closure of the Sector Matcher, section 11.2) was found in the
same table. In its two files, the first byte that differs holds the
length of one access point's pin list, 824 in one file and 821 in the
other, and 768 of the 824 entries are distinct. Read in openroad, the ids
13700, 13815, 15321 and 432982 of that list are pin A of the hold buffers
hold10456, hold10453, hold10438 and hold10937 (BUFx2_ASAP7_75t_R), whose
preferred access point is (27, 81) on M1, the point of the record that
holds the list. So the varying list of
object ids is ``dbAccessPoint``'s list of pins in the block's access point
table. Its order and repeats depend on the order in which pin access
handled the pins, which changes from run to run. The OpenROAD source is not
installed on this machine, so the code that appends to the list was not
read, and the Tcl interface gives no reader for it.

3. Change
=========

Each stage database is now dumped by ``tests/flow/layout_digest.tcl`` in
an openroad session of its own, and the sha1 of the dump (its first 20
digits) is the stage's layout digest. Every group is sorted by name, so
object ids and Tcl handles never reach the dump. The dump holds the
following objects.

==================  ==============================================================
Object              Written as
==================  ==============================================================
Block               name, units, die and core area
Rows, tracks        name, site, origin, orientation, count, pitch, per layer
Blockages           box, softness, density, owning instance, obstruction layer
Instances           name, master, location, orientation, placement status
Block pins          name, net, direction, signal type, shapes and their status
Nets                name, signal type, special flag, rule, sorted pins (inst/pin)
Routing guides      layer, box, via layer, flags
Wires               segments, vias, patches and pin reaches, decoded and sorted
Special wires       boxes and vias with wire and shape type
==================  ==============================================================

Wires are decoded from their paths into shapes at coordinates, so that two
encodings of the same wire give the same lines. Access points and pin
access indices are left out on purpose (section 2).

``tests/flow/fingerprints.py`` writes the digest beside the file checksum
in a new column ``layout_sha1``. A stage departs when its layout digest or
one of its figures (cells, wire, vias, setup and hold slack) differs, and
any departure fails the comparison, the repair stage's database included.
A file checksum that differs alone is printed as a note. A stage that
cannot be dumped (no database, an openroad crash, a dump without its
closing line, a time-out of 30 minutes) fails the comparison. An openroad
error in a script ends the session with status 0, so the closing line is
what shows a whole dump.

4. Results
==========

The runs below used the clean run of release 1.0.1, its second clone and
the signing run of release 1.0.1, read in place, with the dumps written
under ``build/``.

.. code-block:: text

   python3 tests/flow/fingerprints.py write <clean run> build/fp/rel101.csv "..." --dumps build/fp/rel101_dumps
   fingerprints: 17 stages written to build/fp/rel101.csv

   python3 tests/flow/fingerprints.py compare build/fp/rel101.csv <second clone> --dumps build/fp/rel101b_dumps
   5_1_grt                4cfa1f7520c1c49e6df2   equal
   eco                    d0f302e9734a2739ab43   equal
   fingerprints: note: database checksums alone differ at 5_1_grt (bf02e4193161a77026f9 against 2557f67bb58412e3440a), 5_2_route (...), 5_3_fillcell (...), 6_1_fill (...), eco (acd843927d5c1eadc168 against 891bc3d2fdd026b11af8), with equal layout digests
   fingerprints: every layout digest and figure equals build/fp/rel101.csv
   exit status 0

The signing run has every stage database. Its fingerprints in the new
format equal ``runs/fingerprints.csv`` in every file checksum and figure,
and its layout digests equal those of the clean run. The second clone
compared against them gave the same note and exit status 0.

The fault run, ``bash tests/flow/fingerprints_fault.sh <clean run>
build/fp/fault`` (the commands of ``make check-fingerprints-fault``),
printed:

.. code-block:: text

   fingerprints_fault: the unchanged copy equals the build
   shift_cell: _01_ moved from 83916 161460 to 83970 161460
   3_5_place_dp           76e0b444abcd7c941300   101a99cad6f709a35137   layout digest
   fingerprints: first departure at 3_5_place_dp: layout digest
   fingerprints_fault: the comparison named 3_5_place_dp on the changed database
   fingerprints: FAIL the dump of build/fp/fault/results/asap7/matcher/base/5_1_grt.odb failed (status -11): 16# _start in /usr/local/bin/openroad.bin
   fingerprints_fault: the comparison failed on the cut database

The last step replaces the global route database of the copy with its
first 4 MB, and openroad crashed on it. The comparison against the
committed ``runs/fingerprints.csv``, which has no digest column, fails as
unreadable until that file is written again.

The table below compares the two rules on the second clone.

=========================  ===========================  ===========================
Figure                     File checksum (before)       Layout digest (after)
=========================  ===========================  ===========================
First departure            5_1_grt                      none
Stages with another sha1   5 (5_1_grt to eco)           0 (5 notes)
Comparison                 FAIL                         pass
=========================  ===========================  ===========================

5. Time
=======

Four openroad sessions of one thread each run side by side, and a file
whose checksum equals another stage's is dumped once. The times of the
``write`` run on the clean run are given below. Other jobs were running on
the machine at the time.

==============================  ============  ==============
Stage database                  Dump (s)      Dump (MB)
==============================  ============  ==============
1_synth                         4.2           17.8
2_1_floorplan to 2_4            4.1 to 7.0    18.2 to 28.8
3_1_place_gp_skip_io to 4_1     5.4 to 8.3    28.5 to 29.6
5_1_grt                         18.5          61.6
5_2_route                       47.7          120.1
5_3_fillcell and 6_1_fill       44.9          127.3
eco                             49.4          133.7
Whole ``write`` (wall)          68            658 in all
==============================  ============  ==============

A comparison takes the same time. The fault run, with one ``write``, three
comparisons and seven databases with the moved cell, took 4 min 53 s.

6. Not Checked
==============

- ``runs/fingerprints.csv`` was not written again. ``make
  check-fingerprints`` fails on it until the next signing run writes the
  new format with ``make fingerprints``.
- The dump leaves out the technology and the masters, which come from the
  PDK, and the design hierarchy, properties and pin access data.
- The fault run moves a cell. A change of a wire alone was not made into
  a fault run.
- Deleting a wire decoder from Tcl corrupted the heap in a trial, so one
  decoder serves every wire of a session. The dumps of three builds ended
  whole.
- Which step of the global route stage appends to the access point's pin
  list, and why it repeats entries, was not found (section 2).
