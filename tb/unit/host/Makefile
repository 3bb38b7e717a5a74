ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/host/tb
COMMON := $(ROOT)/rtl/common/sync_bits.sv $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/common/async_fifo.sv $(ROOT)/rtl/common/hold_buffer.sv
HOST   := $(ROOT)/rtl/host/pose_table_ram.sv \
          $(ROOT)/rtl/host/register_file.sv $(ROOT)/rtl/host/qspi_target.sv

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-ZERODLY -Wno-INITIALDLY --assert -O2 -j 2 -I$(CURDIR)

TESTS := qspi_register_tb result_writer_tb four_state_tb

.PHONY: test clean $(TESTS)

test: $(TESTS)

qspi_register_tb: $(BUILD)/qspi_register_tb/Vqspi_register_tb
	$<

result_writer_tb: $(BUILD)/result_writer_tb/Vresult_writer_tb
	$<

$(BUILD)/qspi_register_tb/Vqspi_register_tb: qspi_register_tb.sv qspi_host.svh $(COMMON) $(HOST)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/qspi_register_tb --top-module qspi_register_tb \
	    $(COMMON) $(HOST) qspi_register_tb.sv > $(BUILD)/qspi_register_tb.build.log

$(BUILD)/result_writer_tb/Vresult_writer_tb: result_writer_tb.sv $(ROOT)/rtl/host/result_writer.sv
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/result_writer_tb --top-module result_writer_tb \
	    $(ROOT)/rtl/host/result_writer.sv result_writer_tb.sv > $(BUILD)/result_writer_tb.build.log

four_state_tb: four_state_tb.sv $(COMMON) $(HOST) $(ROOT)/rtl/host/result_writer.sv
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/four_state_tb.vvp -s four_state_tb \
	    $(COMMON) $(HOST) $(ROOT)/rtl/host/result_writer.sv four_state_tb.sv 2> $(BUILD)/four_state_tb.build.log
	vvp -N $(BUILD)/four_state_tb.vvp

clean:
	rm -rf $(BUILD)
