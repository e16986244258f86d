// Aardwolf-ADVB read data multiplexer

module advb_readmux
  import advb_pkg::*;
(
  input  logic clk_link,
  input  logic rst_link_n,
  input  logic [31:0] slot_rdata [NUM_SLOTS],
  input  logic [3:0] rd_select,
  output logic [31:0] rd_data
);

  logic [2:0] select_source;
  logic [1:0] select_bank;
  logic [2:0] source_delay1;
  logic [2:0] source_delay2;
  logic [2:0] source_delay3;
  logic [1:0] bank_delay1;
  logic [1:0] bank_delay2;
  logic [31:0] source_word [NUM_SOURCES];

  // split the slot index into source and slot within the source
  assign select_source = 3'(rd_select / 4'd3);
  assign select_bank = 2'(rd_select % 4'd3);

  // delay the select to meet the slot capture and each stage
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      source_delay1 <= '0;
      source_delay2 <= '0;
      source_delay3 <= '0;
      bank_delay1 <= '0;
      bank_delay2 <= '0;
    end else begin
      source_delay1 <= select_source;
      source_delay2 <= source_delay1;
      source_delay3 <= source_delay2;
      bank_delay1 <= select_bank;
      bank_delay2 <= bank_delay1;
    end
  end

  // stage 1: one of three slots per source, placed beside the source's slots
  for (genvar source = 0; source < NUM_SOURCES; source++) begin : stage1
    always_ff @(posedge clk_link or negedge rst_link_n) begin
      if (!rst_link_n) begin
        source_word[source] <= '0;
      end else begin
        case (bank_delay2)
          2'd0: source_word[source] <= slot_rdata[SLOTS_PER_SOURCE*source];
          2'd1: source_word[source] <= slot_rdata[SLOTS_PER_SOURCE*source+1];
          default: source_word[source] <= slot_rdata[SLOTS_PER_SOURCE*source+2];
        endcase
      end
    end
  end

  // stage 2: one of five sources, placed at the inner corner
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      rd_data <= '0;
    end else begin
      case (source_delay3)
        3'd0: rd_data <= source_word[0];
        3'd1: rd_data <= source_word[1];
        3'd2: rd_data <= source_word[2];
        3'd3: rd_data <= source_word[3];
        default: rd_data <= source_word[4];
      endcase
    end
  end

endmodule
