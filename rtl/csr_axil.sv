// Control and status registers
module csr_axil (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         core_reset,
  input  logic         axi_reset,
  input  logic         phase,
  input  logic         scan_en,

  // AXI4-Lite slave
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // configuration
  output logic         ecc_enable,
  output logic         cache_enable,
  output logic [39:6]  check_base,
  output logic         invalidate_request,

  // error events
  input  logic         error_valid,
  input  logic         error_uncorrectable,
  input  logic [39:5]  error_address,
  input  logic [3:0]   error_word_mask,

  // status
  input  logic         status_cache_on,
  input  logic         status_power_off,
  input  logic         status_fill_busy
);

  // Word offsets
  localparam logic [11:2] OFFSET_CTRL               = 10'h000;
  localparam logic [11:2] OFFSET_STATUS             = 10'h001;
  localparam logic [11:2] OFFSET_CHECK_BASE_LO      = 10'h002;
  localparam logic [11:2] OFFSET_CHECK_BASE_HI      = 10'h003;
  localparam logic [11:2] OFFSET_CORRECTED_COUNT    = 10'h004;
  localparam logic [11:2] OFFSET_UNCORRECTED_COUNT  = 10'h005;
  localparam logic [11:2] OFFSET_LAST_ERROR_ADDR_LO = 10'h006;
  localparam logic [11:2] OFFSET_LAST_ERROR_ADDR_HI = 10'h007;
  localparam logic [11:2] OFFSET_LAST_ERROR_INFO    = 10'h008;
  localparam logic [11:2] OFFSET_ID                 = 10'h009;

  localparam logic [31:0] ID_VALUE = 32'h1ECC_0001;

  logic        address_accept;
  logic        data_accept;
  logic        read_accept;
  logic        address_full;
  logic        data_full;
  logic        write_pulse;
  logic        write_response;
  logic        read_response;
  logic        address_clk;
  logic        data_clk;
  logic        read_clk;
  logic [11:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [31:0] read_value;

  logic        register_write;
  logic [3:0]  byte_write;
  logic        any_byte_write;
  logic        ctrl_write;
  logic [4:0]  base_write;
  logic [7:6]  base_low_bits;
  logic        corrected_event;
  logic        uncorrected_event;
  logic        corrected_clear;
  logic        uncorrected_clear;
  logic        info_clear;
  logic        corrected_clk;
  logic        uncorrected_clk;
  logic        error_address_clk;
  logic [31:0] corrected_count;
  logic [31:0] uncorrected_count;
  logic [39:5] last_error_address;
  logic        last_error_valid;
  logic        last_error_uncorrectable;
  logic [3:0]  last_error_word_mask;

  // Accept one write and one read at a time, never in reset.
  // The reset asserts asynchronously and may arrive while axi_clk is stopped, so it also masks the valids.
  assign s_axil_awready = ~axi_reset & ~address_full & ~write_response;
  assign s_axil_wready = ~axi_reset & ~data_full & ~write_response;
  assign s_axil_arready = ~axi_reset & ~read_response;
  assign s_axil_bvalid = ~axi_reset & write_response;
  assign s_axil_rvalid = ~axi_reset & read_response;

  assign address_accept = s_axil_awvalid & s_axil_awready;
  assign data_accept = s_axil_wvalid & s_axil_wready;
  assign read_accept = s_axil_arvalid & s_axil_arready;

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // Hold the write address
  clock_gate address_gate (
    .clk(axi_clk),
    .enable(address_accept),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    write_address <= s_axil_awaddr[11:2];
  end

  // Hold the write data
  clock_gate data_gate (
    .clk(axi_clk),
    .enable(data_accept),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= s_axil_wdata;
    write_strobe <= s_axil_wstrb;
  end

  // Commit a write once both halves are held, and respond in the same cycle
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      address_full <= 1'b0;
      data_full <= 1'b0;
      write_pulse <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_pulse <= address_full & data_full;
      if (address_full && data_full) begin
        address_full <= 1'b0;
        data_full <= 1'b0;
        write_response <= 1'b1;
      end else begin
        address_full <= address_full | address_accept;
        data_full <= data_full | data_accept;
        write_response <= write_response & ~s_axil_bready;
      end
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    case (s_axil_araddr[11:2])
      OFFSET_CTRL: begin
        read_value[1:0] = {cache_enable, ecc_enable};
      end
      OFFSET_STATUS: begin
        read_value[2:0] = {status_fill_busy, status_power_off, status_cache_on};
      end
      OFFSET_CHECK_BASE_LO: begin
        read_value[31:6] = check_base[31:6];
      end
      OFFSET_CHECK_BASE_HI: begin
        read_value[7:0] = check_base[39:32];
      end
      OFFSET_CORRECTED_COUNT: begin
        read_value = corrected_count;
      end
      OFFSET_UNCORRECTED_COUNT: begin
        read_value = uncorrected_count;
      end
      OFFSET_LAST_ERROR_ADDR_LO: begin
        read_value[31:5] = last_error_address[31:5];
      end
      OFFSET_LAST_ERROR_ADDR_HI: begin
        read_value[7:0] = last_error_address[39:32];
      end
      OFFSET_LAST_ERROR_INFO: begin
        read_value[7:4] = last_error_word_mask;
        read_value[1:0] = {last_error_uncorrectable, last_error_valid};
      end
      OFFSET_ID: begin
        read_value = ID_VALUE;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // Sample the registers into the read data
  clock_gate read_gate (
    .clk(axi_clk),
    .enable(read_accept | axi_reset),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (axi_reset) begin
      s_axil_rdata <= '0;
    end else begin
      s_axil_rdata <= read_value;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      read_response <= 1'b0;
    end else begin
      read_response <= read_accept | (read_response & ~s_axil_rready);
    end
  end

  // Take each write once, in the first clk cycle of its axi_clk cycle
  assign register_write = write_pulse & phase;
  assign byte_write = write_strobe & {4{register_write}};
  assign any_byte_write = |byte_write;

  // Decode the register writes
  assign ctrl_write = byte_write[0] & (write_address == OFFSET_CTRL);
  // Ignore base writes while ECC is on, since the mapping of requests in flight depends on it
  assign base_write[3:0] = byte_write & {4{(write_address == OFFSET_CHECK_BASE_LO) & ~ecc_enable}};
  assign base_write[4] = byte_write[0] & (write_address == OFFSET_CHECK_BASE_HI) & ~ecc_enable;
  assign corrected_clear = any_byte_write & (write_address == OFFSET_CORRECTED_COUNT);
  assign uncorrected_clear = any_byte_write & (write_address == OFFSET_UNCORRECTED_COUNT);
  assign info_clear = any_byte_write & (write_address == OFFSET_LAST_ERROR_INFO);

  // Update the enables
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ecc_enable <= 1'b0;
      cache_enable <= 1'b0;
      invalidate_request <= 1'b0;
    end else begin
      if (ctrl_write) begin
        ecc_enable <= write_data[0];
        cache_enable <= write_data[1];
      end
      invalidate_request <= ctrl_write & ecc_enable & ~write_data[0];
    end
  end

  // Update the check-region base, byte by byte
  always_ff @(posedge clk) begin
    if (core_reset) begin
      base_low_bits <= '0;
    end else if (base_write[0]) begin
      base_low_bits <= write_data[7:6];
    end
  end

  assign check_base[7:6] = base_low_bits;

  // Byte 4 (bits 39:32) is byte 0 of CHECK_BASE_HI
  for (genvar index = 1; index < 5; index++) begin : base_bytes
    logic       byte_clk;
    logic [7:0] value;

    clock_gate base_gate (
      .clk(clk),
      .enable(base_write[index] | core_reset),
      .test_enable(scan_en),
      .gated_clk(byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      if (core_reset) begin
        value <= '0;
      end else begin
        value <= write_data[8*(index%4) +: 8];
      end
    end

    assign check_base[8*index +: 8] = value;
  end

  // Count corrected beats.
  // The clock runs only in reset, on a clear or on an event below saturation, so the last branch is the increment.
  // An event in the cycle of a clear is counted after the clear.
  assign corrected_event = error_valid & ~error_uncorrectable;

  clock_gate corrected_gate (
    .clk(clk),
    .enable(core_reset | corrected_clear | (corrected_event & ~&corrected_count)),
    .test_enable(scan_en),
    .gated_clk(corrected_clk)
  );

  always_ff @(posedge corrected_clk) begin
    if (core_reset) begin
      corrected_count <= '0;
    end else if (corrected_clear) begin
      corrected_count <= 32'(corrected_event);
    end else begin
      corrected_count <= corrected_count + 32'd1;
    end
  end

  // Count uncorrectable beats
  assign uncorrected_event = error_valid & error_uncorrectable;

  clock_gate uncorrected_gate (
    .clk(clk),
    .enable(core_reset | uncorrected_clear | (uncorrected_event & ~&uncorrected_count)),
    .test_enable(scan_en),
    .gated_clk(uncorrected_clk)
  );

  always_ff @(posedge uncorrected_clk) begin
    if (core_reset) begin
      uncorrected_count <= '0;
    end else if (uncorrected_clear) begin
      uncorrected_count <= 32'(uncorrected_event);
    end else begin
      uncorrected_count <= uncorrected_count + 32'd1;
    end
  end

  // Record the last error address
  clock_gate error_address_gate (
    .clk(clk),
    .enable(core_reset | error_valid),
    .test_enable(scan_en),
    .gated_clk(error_address_clk)
  );

  always_ff @(posedge error_address_clk) begin
    if (core_reset) begin
      last_error_address <= '0;
    end else begin
      last_error_address <= error_address;
    end
  end

  // Record the last error kind; an event in the cycle of a clear is kept
  always_ff @(posedge clk) begin
    if (core_reset) begin
      last_error_valid <= 1'b0;
      last_error_uncorrectable <= 1'b0;
      last_error_word_mask <= '0;
    end else if (error_valid) begin
      last_error_valid <= 1'b1;
      last_error_uncorrectable <= error_uncorrectable;
      last_error_word_mask <= error_word_mask;
    end else if (info_clear) begin
      last_error_valid <= 1'b0;
      last_error_uncorrectable <= 1'b0;
      last_error_word_mask <= '0;
    end
  end

endmodule
