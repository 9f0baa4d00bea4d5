r14r release bars and outline ceiling on r14's build
====================================================

The outline ceilings joined both limits files after run r14: the die area
may not exceed 6,546,000 um2 in the base revision and 6,328,000 um2 in the
strip revision. We copied the new limits in (commit cb66be0) and ran the
release bars on r14's build, unchanged, for both configurations::

    signoff run signoff/quagga_lsc.toml --release -j 6 --out <probe>/base
    signoff run signoff/quagga_lsc_strip.toml --release -j 6 --out <probe>/strip

Both ran side by side and took about 32 minutes::

    SIGNOFF PASS quagga_lsc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS quagga_lsc_strip: 31 passed; not applicable: rebuilt, levels, faults

The goals check now holds the outline, beside the bench figures and the
strip revision's utilization.

=================== ================== =================== =====================
goal                limit              base                strip
=================== ================== =================== =====================
``die_area_um2``    6,546,000 (base),  6,520,014           6,303,575
                    6,328,000 (strip)
``utilisation_pct`` 48 (strip)         not a goal          47.7
bench figures       1,152, 18,432,     1,152, 18,432,      1,152, 18,432, 1,024
                    at most 1,024      1,024
=================== ================== =================== =====================

The base die is 25,986 um2 (0.4%) under its ceiling and the strip die
24,425 um2 (0.4%) under its own. The mutants check passed both bars at 27 of
30 and 17 of 20, with the six survivors that the surviving mutants record
takes up. The project's own checks were not repeated, since nothing they
read had changed since r14.
