# Drops every row below y = 300 um, which leaves the same cells on a smaller core.
/^ROW [^ ]* [^ ]* [0-9]* \([0-9]\{1,5\}\|[12][0-9]\{5\}\) /d
