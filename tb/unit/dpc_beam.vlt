`verilator_config

// Write-only SRAM ports, dropped fraction bits and scan pins before insertion
lint_off -rule UNUSEDSIGNAL -file "*/rtl/dpc_beam.sv" -match "*'scan_en'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/dpc_beam.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/dpc_beam.sv" -match "*_a_rdata'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/dpc_framer.sv" -match "*_rdata'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/dpc_reorder.sv" -match "*'result_*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/dpc_reorder.sv" -match "*_rdata'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/dpc_reorder.sv" -match "*'round_slot'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/dpc_reorder.sv" -match "*_halves'*"
