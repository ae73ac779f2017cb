# lines and branches that no input of the interface reaches

[[coverage.exclude]]
module = "bandolier_builder"
text = ["default: state <= STATE_IDLE;"]
reason = "the state register holds none of its three unused codes, and the builder leaves its read state only on the end element that the dispatcher sends once after each palette header, so no reuse, values or end element reaches it while idle"

[[coverage.exclude]]
module = "bandolier_dispatch"
text = ["default: begin"]
reason = "the context register holds none of its three unused codes"

[[coverage.exclude]]
module = "bandolier_decoder"
text = ["(map_elem_data[53:52] == 2'd3) ? 2'd2"]
reason = "the dispatcher already replaces the size code 3 of a palette header by 2 before the decoder sees it"

# the text also matches the candidate stage's load, a line that the bench reaches
[[coverage.exclude]]
module = "bandolier_engine"
text = ["end else if (cand_load) begin"]
reason = "a palette or external CU waits in the idle state of the front end only while the candidate stage holds a palette token that the full eight-entry palette order queue refuses, but at most six palette CUs are ever between the dispatcher's header and the acceptance of their last group: one header in the two-entry map buffer (an END element always lies between two headers), one CU in each index-map buffer, two more with descriptors in the lanes, and one whose last group waits in the lanes' output skid"

[[coverage.exclude]]
module = "bandolier_builder"
text = ["if (~palette_size_valid) begin"]
reason = "the dispatcher writes a palette header into the builder's and the decoder's buffers in the same cycle, and an END element lies between two headers in the two-entry map buffer, so the builder has the next header only after the decoder has taken the previous one and waits in its size state, where it takes the size in the cycle that it is offered; the builder needs at least seven cycles from one size state to the next"
