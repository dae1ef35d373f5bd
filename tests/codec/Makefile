# Codec self-check, run from the repository root: make -f tests/codec/Makefile codec

CODEC_BUILD := build/codec
CODEC_SOURCES := tb/models/asap7_cells.v \
                 rtl/secded_pkg.sv \
                 rtl/secded_encoder.sv \
                 rtl/secded_decoder.sv \
                 rtl/clock_gate.sv \
                 rtl/ecc_codec.sv \
                 tests/codec/codec_tb.sv

.PHONY: codec
codec:
	@command -v iverilog > /dev/null || { echo "codec: iverilog not found"; exit 1; }
	@command -v vvp > /dev/null || { echo "codec: vvp not found"; exit 1; }
	@mkdir -p $(CODEC_BUILD)
	@echo "codec: compiling into $(CODEC_BUILD)"
	iverilog -g2012 -o $(CODEC_BUILD)/codec_tb.vvp -s codec_tb $(CODEC_SOURCES)
	@echo "codec: running"
	vvp -n -l $(CODEC_BUILD)/codec.log $(CODEC_BUILD)/codec_tb.vvp
	@grep -q '^CODEC PASS' $(CODEC_BUILD)/codec.log || { echo "codec: no pass line in $(CODEC_BUILD)/codec.log"; exit 1; }
