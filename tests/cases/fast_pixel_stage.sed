# Adds a register stage between the scaled value and px_value, with one more pipeline stage for its marks.
s/^\( *localparam int STAGES = \)6;/\17;/
/^ *logic \[COLOURS-1:0\]\[15:0\] *scaled;/a\  logic [COLOURS-1:0][15:0] scaled_late;
s/^\( *\)px_value\[47 - 16 \* c -: 16\] <= scaled\[c\];/\1px_value[47 - 16 * c -: 16] <= scaled_late[c];/
s/if (scaled\[c\] < 16'(LUT_ENTRIES))/if (scaled_late[c] < 16'(LUT_ENTRIES))/
s/table_value\[c\]\[scaled\[c\]\[4:0\]\]/table_value[c][scaled_late[c][4:0]]/
/^ *\/\/ LOW-GRAY TABLE/i\  always_ff @(posedge clk) begin\n    scaled_late <= scaled;\n  end\n
