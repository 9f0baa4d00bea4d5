# instance  rule and place in the strip revision's sign-off DRC (run r08)
_20179_     npc.2 against _20178_ (o21ai_1) at 1403.08, 711.04 um
