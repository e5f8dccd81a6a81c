Release 2.0 digest: routed-layout check
=======================================

A rebuild of the standard grade must give exactly the routed layouts of
release 2.0. The digest in ``signoff/frozen/release-2.0.digest`` holds, for
each of the four levels, a SHA-256 over what the routed DEF says of the
layout:

- every component (cells, taps, fill and decap, spares, and the memories or
  lane instances) with its master, location and orientation,
- the die area and the rows,
- the via definitions of the VIAS section,
- every net's connections and attributes, in NETS and SPECIALNETS,
- the wiring of NETS and SPECIALNETS, segment by segment, with layer, width
  and shape where given, points and vias.

Each wire segment or via is written as one line with its net's name, the
``*`` coordinates written out, and a two-point wire given with its ends in a
fixed order. The lines are sorted before they are hashed, so the order in
which the router writes segments and a wire's ends does not change the
digest. Placement status and wiring status (ROUTED, FIXED) are left out,
because a rebuild may write a FIRM cell or a net as FIXED without moving it.

The components are hashed in bands of ten rows, by the row on which a cell's
origin sits, as in release 1.2's digest. The wiring is hashed in the same
bands, each segment by the row at or below its first point, with signal and
special wiring apart. A failing check therefore names the band of rows and
whether cells, signal wiring or special wiring differ there. A level's own
digest is the SHA-256 over its records in the file, so a record edited by
hand stops the check. Release 1.2 carries its own digest (of release 1.1's
layouts) and script in its commit, and earlier releases had none.

Digest
------

The file was written by ``make digest-write`` with ``RELEASE_BUILD`` set to a
clean build of commit 57d0b96, from the four routed DEFs (``6_final.def``).
It is 805 lines long: three header lines, 189 lines for each lane level and
212 for each top level.

===========  =======  =====  ======  ==========================
level        cells    rows   nets    SHA-256 (first 16 digits)
===========  =======  =====  ======  ==========================
lane         53,101   606    24,486  ``acd2e13200ce79aa``
txffe        116,445  5,655  22,170  ``abab17fce35e8820``
lane_final   55,509   606    27,110  ``c8fd234ed9c5593b``
txffe_final  116,540  5,655  22,756  ``70fdbce7aa8476d9``
===========  =======  =====  ======  ==========================

Each level also has two special nets (VDD and VSS). The lanes have 371,157
and 423,461 signal wire segments, the tops 291,401 and 294,889.

Runs
----

``make digest-check`` with ``DIGEST_BUILD`` set to the clean build passed at
every level in 12 s (2.8 to 3.8 s a level)::

   digest: lane acd2e13200ce79aa35d9ff1274d35d2a0cce18c918a5edf07207c0c764d0398d (53101 cells, 24486 nets)
   pass: /var/cache/txffe-rel20-build/lane/6_final.def has the cells and wiring of lane in release 2.0 (commit 57d0b96)
   ...
   pass: /var/cache/txffe-rel20-build/txffe_final/6_final.def has the cells and wiring of txffe_final in release 2.0 (commit 57d0b96)
   pass: 4 of 4 levels match release 2.0 (commit 57d0b96)

The same check on the second build of release 2.0 passed at every level in
12 s. Its four routed DEFs are the same files as the clean build's, byte for
byte, and writing the digest again from them gave the same file.

``make digest-fault`` copied the lane's DEF with one inverter (``_20129_``)
moved east by one site (54 nm), checked the copy and passed, because the
check failed on that cell's band alone (4 s)::

   moved: _20129_ (INVx1_ASAP7_75t_R) from (20466 124200) to (20520 124200) in .../digest_fault/6_final.def
   FAIL: .../digest_fault/6_final.def differs from lane in release 2.0 (commit 57d0b96)
   (acd2e13200ce79aa35d9ff1274d35d2a0cce18c918a5edf07207c0c764d0398d, 53101 cells), 1 difference:
     cells in the rows at y 121770 to 124200 (DEF units): 943 cells, 943 in the release, and some
     differ in master, place or orientation
   FAIL: 0 of 1 levels match release 2.0 (commit 57d0b96)
   digest-fault: the check failed on the band of rows at y 121770 to 124200 (DEF units), which holds _20129_, as it must

A copy of the lane's DEF with one M3 segment of net ``_00001_`` moved by one
track (x 20529 to 20565) was checked by hand and failed with exit 1 (3 s)::

   FAIL: wire_moved.def differs from lane in release 2.0 (commit 57d0b96)
   (acd2e13200ce79aa35d9ff1274d35d2a0cce18c918a5edf07207c0c764d0398d, 53101 cells), 1 difference:
     signal wiring in the rows at y 121770 to 124200 (DEF units): 6209 segments, 6209 in the
     release, and some differ in net, layer, points or vias
   FAIL: 0 of 1 levels match release 2.0 (commit 57d0b96)

Apart from the rebuilt DEFs, every input below was checked as the lane.

===============================================  ====  ==========================================
input                                            exit  result
===============================================  ====  ==========================================
routed DEFs of both builds, each of the four     0     pass
one cell moved by one site (``digest-fault``)    1     the band of rows that holds it differs
the same cell moved by one row                   1     the bands it left and entered differ
one signal wire segment moved by one track       1     the signal wiring of its band differs
one VDD stripe shortened by 270 units            1     the special wiring of its band differs
one pin of a net swapped for another cell's      1     the nets' connections differ
the same layout written otherwise                0     pass
the top's DEF checked as the lane                1     224 differences, every record kind
DEF cut off in its NETS section                  2     unparsed net (no closing ``;``)
DEF missing                                      2     No such file or directory
level not in the digest (``lane_112g``)          2     holds no level lane_112g
digest with one band's count edited              2     the records of lane are incomplete
digest with one hash digit edited                2     the records of lane do not give its digest
digest with an unparsed line added               2     unparsed line
===============================================  ====  ==========================================

The layout written otherwise had two segments of a net swapped, one wire
with its ends reversed, and a net's ROUTED and a cell's PLACED written as
FIXED. ``digest-fault`` itself failed, as it must, when the cell was moved
by zero sites (the check passed) and when the cell named was not in the DEF.

Not checked
-----------

Pins, tracks, blockages, regions and groups are outside the digest, and
sign-off's frozen table checks pins, pin order and outline. A master or via
rule whose LEF changed under the same name would pass. A failed check names
the band of ten rows, not the cell or net, because the file does not list
them. A difference in the nets' connections is reported for the level as a
whole.
