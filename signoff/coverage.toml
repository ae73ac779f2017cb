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
