# Adds a synchronizer stage ahead of meta, so the core leaves reset one cycle later.
/^ *logic *meta;/a\  logic meta_early;
s/^\( *\)meta <= 1'b0;/&\n\1meta_early <= 1'b0;/
s/^\( *\)meta <= 1'b1;/\1meta_early <= 1'b1;\n\1meta <= meta_early;/
