# Takes meta out of the reset branch, so it keeps its value through a core reset.
/^ *meta <= 1'b0;/d
