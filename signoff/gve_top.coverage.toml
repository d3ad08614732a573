# Coverage exclusions of gve_top

[[coverage.exclude]]
module = "gve_split"
text = ["spare0_from_spare1 ? spare1_select", "if (spare1_load)", "always @(posedge spare1_clk)"]
reason = "the second spare register loads only when a segment beat waits at the output two cycles in a row; a slice holds the tile's descriptor before the split starts the tile, and within a segment its seg_ready falls for one cycle at a time, so no input of the top makes a beat wait two cycles"
