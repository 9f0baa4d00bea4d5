r26 release run of release 1.5
==============================

Run r26 is the release run of commit 94c8612, which holds the link reset
mend. It ran ``make signoff THREADS=8`` in a fresh clone with an empty build
folder, beside CI in another clone and, for its first 15 minutes, the
release-bar sign-off of r25 in the development build.

The build took release 1.3 from ``git archive 49f357e`` into
``build/release`` and rebuilt it there with that commit's own steps. Every
final DEF of that tree came out as in r21 (MD5 367d29f2, e70619f2,
d1980a96, 1b6aabce and a54d7698), so the start check passed on the
checksum and the base-layer manifest. The ECO then gave the same final DEF
as r25 (MD5 173bbe56). The GDS files differ in their MD5 from r25's, and
were not compared further.

The sign-off compared its figures with those that r25 had recorded, so the
record check ran and passed::

    PASS  frozen       6 of 6 items passed, 263 s
    PASS  drc          3 of 3 items passed, 1763 s
    SIGNOFF PASS quagga_lsc_strip_metal: 31 passed; not applicable: rebuilt, levels, faults

(``runs/r26_signoff_link.txt``). Every own check of ``make link-checks``
passed, with the same figures as in r25. The link-edge case check
(``make link-bench-case``) came after this commit and did not run here.
``make signoff`` exited 0 after 52 minutes (3,112 s). The release tree's
rebuild alone took about 14 minutes in the development build.
