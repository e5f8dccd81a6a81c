Release 1.1 digest: base-layer check
====================================

Metal change 1 must land on the base layers that were taped out with
release 1.1, not on whatever a rebuild of that release gives. The digest in
``signoff/frozen/release-1.1.digest`` holds, for each of the four levels, a
SHA-256 over every component of the routed DEF (cells, taps, fill and decap,
spares, and the memories or lane instances) with its master, location and
orientation, the die area and the rows. The components are also hashed in
bands of ten rows, by the row on which a cell's origin sits, so that a
failing check can say where the layout differs. Placement status is left
out, because a rebuild may write a FIRM cell as FIXED without moving it. The
file was written by ``scripts/layout_digest.py write`` from the routed DEFs
of a build of commit 01b0e80, and is 287 lines long.

Digest
------

===========  =======  =====  ==========================
level        cells    rows   SHA-256 (first 16 digits)
===========  =======  =====  ==========================
lane         53,434   606    ``ee578b1dd21f7cfa``
txffe        115,512  5,655  ``fefa32f766de8384``
lane_final   56,223   606    ``4a085dd6eff5d972``
txffe_final  115,323  5,655  ``5a9f8228559234a5``
===========  =======  =====  ==========================

Writing the file twice from the same DEFs gave the same bytes.

Runs
----

The routed DEFs of a second build of commit 01b0e80 passed at every level,
each in under two seconds::

   digest: lane ee578b1dd21f7cfa7f105ab7fad1f997785137ca6256536d201d60ff28c4bfc8 (53434 cells)
   pass: build/lane/6_final.def has the base layers of lane in release 1.1 (commit 01b0e80)

A copy of the lane's DEF with one flop
(``u_bank.g_slot[0].g_present.apply``) moved east by one site (54 nm)
failed with exit 1::

   $ python3 scripts/layout_digest.py check --level lane lane_moved.def
   digest: lane b171b2120d1ebd42bf78d653d537abc97697e17fa42fc0ad862bca5ff6b815ce (53434 cells)
   FAIL: lane_moved.def differs from lane in release 1.1 (commit 01b0e80)
   (ee578b1dd21f7cfa7f105ab7fad1f997785137ca6256536d201d60ff28c4bfc8, 53434 cells), 1 difference:
     cells in the rows at y 151470 to 153900 (DEF units): 600 cells, 600 in the release, and some
     differ in master, place or orientation

The change's stage was then run by make on a build whose lane DEF had that
one cell moved (``make build/lane_eco1/6_final.odb``). It stopped at the
check, before the change was applied::

   digest: lane b171b2120d1ebd42bf78d653d537abc97697e17fa42fc0ad862bca5ff6b815ce (53434 cells)
   FAIL: build/lane/6_final.def differs from lane in release 1.1 (commit 01b0e80)
   ...
   make: *** [Makefile:467: build/lane_eco1/6_final.odb] Error 1

=============================================  ====  ==========================================
input                                          exit  result
=============================================  ====  ==========================================
rebuilt routed DEF, each of the four levels    0     pass
the changed lane (metal change 1)              0     pass
one cell moved by one site                     1     the band of rows that holds it differs
only the placement status changed              0     pass
a filler flipped, a filler's master swapped    1     the bands that hold them differ
and a filler renamed
the top's DEF checked as the lane              1     die area, rows and every band differ
DEF cut off in its NETS section                2     no END DESIGN
level not in the digest (``lane_eco1``)        2     holds no level lane_eco1
digest with one band's count edited            2     the records of lane are incomplete
=============================================  ====  ==========================================

Not checked
-----------

The digest covers what the COMPONENTS, DIEAREA and ROW statements say. Pins,
tracks, blockages, special nets and wiring are outside it; sign-off's frozen
table checks pins, pin order and outline, and the metal change is free to
rewire. A master whose LEF changed under the same name would pass. A failed
check names the band of ten rows, not the cell, because the file does not
list every cell.
