`verilator_config

// Kit models are linted by their owners, not here
lint_off -file "*/sky130A/libs.ref/*"

// Scan inputs reach the flops only after stitching in the layout
lint_off -rule UNUSEDSIGNAL -file "*rtl/csi_agg.sv" -match "*scan_in*"

// Queue entries and word records are passed whole, and each stage uses only some fields
lint_off -rule UNUSEDSIGNAL -file "*rtl/pool_reader.sv" -match "*head_entry*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pool_reader.sv" -match "*start_entry*"
lint_off -rule UNUSEDSIGNAL -file "*pool_mgr.sv" -match "*drain_entry*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/packetizer.sv" -match "*e3_info*"
