// Read command arbiter
module read_arbiter #(
  parameter int INDEX_WIDTH = 5
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // hit reads
  input  logic                   hit_request,
  input  logic [5:0]             hit_slot,
  output logic                   hit_grant,

  // data reads of misses
  input  logic                   data_request,
  input  logic [5:0]             data_slot,
  output logic                   data_grant,

  // check reads
  input  logic                   check_request,
  input  logic [INDEX_WIDTH-1:0] check_entry,
  input  logic [39:6]            check_line,
  output logic                   check_grant,

  // block address of the picked slot, unless error reporting takes the read
  output logic [5:0]             address_slot,
  input  logic [39:6]            address_block,
  input  logic                   address_taken,

  // scheduler read commands
  output logic                   sch_rd_valid,
  input  logic                   sch_rd_ready,
  output logic [39:6]            sch_rd_addr,
  output logic [6:0]             sch_rd_tag,

  // data read accepted
  output logic                   accept_valid,
  output logic [5:0]             accept_slot
);

  typedef enum logic [1:0] {
    SOURCE_HIT,
    SOURCE_DATA,
    SOURCE_CHECK
  } source_t;

  source_t                last;
  logic                   pick_valid;
  logic                   pick_check;
  logic [5:0]             pick_slot;
  logic [INDEX_WIDTH-1:0] pick_entry;
  logic [39:6]            pick_line;
  logic                   pick_advance;
  logic                   pick_load;
  logic                   pick_clock;
  logic                   output_clock;
  logic                   take_hit;
  logic                   take_data;
  logic                   take_check;

  // Rotate priority after each grant
  always_comb begin
    take_hit = 1'b0;
    take_data = 1'b0;
    take_check = 1'b0;
    case (last)
      SOURCE_HIT: begin
        take_data = data_request;
        take_check = ~data_request & check_request;
        take_hit = ~data_request & ~check_request & hit_request;
      end
      SOURCE_DATA: begin
        take_check = check_request;
        take_hit = ~check_request & hit_request;
        take_data = ~check_request & ~hit_request & data_request;
      end
      default: begin
        take_hit = hit_request;
        take_data = ~hit_request & data_request;
        take_check = ~hit_request & ~data_request & check_request;
      end
    endcase
  end

  // Move the pick into the output register when it is free
  assign pick_advance = pick_valid & (~sch_rd_valid | sch_rd_ready) & ~address_taken;
  assign pick_load = ~pick_valid | pick_advance;
  assign hit_grant = pick_load & take_hit;
  assign data_grant = pick_load & take_data;
  assign check_grant = pick_load & take_check;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      last <= SOURCE_HIT;
      sch_rd_valid <= 1'b0;
    end else begin
      if (pick_load) begin
        pick_valid <= take_hit | take_data | take_check;
      end
      if (hit_grant) begin
        last <= SOURCE_HIT;
      end else if (data_grant) begin
        last <= SOURCE_DATA;
      end else if (check_grant) begin
        last <= SOURCE_CHECK;
      end
      if (pick_advance) begin
        sch_rd_valid <= 1'b1;
      end else if (sch_rd_ready) begin
        sch_rd_valid <= 1'b0;
      end
    end
  end

  clock_gate pick_gate (
    .clk         (clk),
    .enable      (hit_grant | data_grant | check_grant),
    .test_enable (scan_en),
    .gated_clk   (pick_clock)
  );

  always_ff @(posedge pick_clock) begin
    pick_check <= take_check;
    pick_slot <= take_hit ? hit_slot : data_slot;
    pick_entry <= check_entry;
    pick_line <= check_line;
  end

  // Form the address: the block of a data read, or the check line of a check read
  assign address_slot = pick_slot;

  clock_gate output_gate (
    .clk         (clk),
    .enable      (pick_advance),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    sch_rd_addr <= pick_check ? pick_line : address_block;
    sch_rd_tag <= pick_check ? {1'b1, 6'(pick_entry)} : {1'b0, pick_slot};
  end

  assign accept_valid = sch_rd_valid & sch_rd_ready & ~sch_rd_tag[6];
  assign accept_slot = sch_rd_tag[5:0];

endmodule
