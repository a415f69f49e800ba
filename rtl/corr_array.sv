// ============================================================================
// corr_array.sv -- correlator cells, power lanes and dump shadows
// ============================================================================

module corr_array
  import erlcorr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,

  // Sample of this slot, stable through its three cycles
  input  logic [1:0]  slot,
  input  logic [47:0] sample,
  input  logic        sample_valid,

  // Cycle 0 of the first slot of a dump
  input  logic        dump_edge,

  // Shadow read-out, data two cycles after the address
  input  logic [7:0]  read_addr,
  output logic [13:0] read_data
);

  // Copy and restart strobes
  // The copy is one cycle after dump_edge, when every ring holds the whole
  // dump. The rings flush for three cycles from the copy, and for the whole
  // soft reset.
  logic edge_delay1;
  logic edge_delay2;
  logic flush;
  logic restart;
  logic sample_ok;
  logic power_add;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_delay1 <= 1'b0;
      edge_delay2 <= 1'b0;
      flush       <= 1'b0;
      restart     <= 1'b0;
    end else begin
      edge_delay1 <= dump_edge && !clear;
      edge_delay2 <= edge_delay1 && !clear;
      flush       <= clear || dump_edge || edge_delay1 || edge_delay2;
      restart     <= clear || dump_edge;
    end
  end

  // Slot decode one cycle ahead
  // The slot counter runs freely, so the next slot is known a cycle early and
  // the cells select their pair from a local one-hot register.
  logic [2:0] slot_hot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_hot <= 3'b001;
    end else begin
      case (slot)
        2'd0:    slot_hot <= 3'b010;
        2'd1:    slot_hot <= 3'b100;
        default: slot_hot <= 3'b001;
      endcase
    end
  end

  assign sample_ok = sample_valid && !clear;
  assign power_add = sample_ok && (slot == 2'd1);

  // Correlator cells
  logic [NCELL-1:0][2:0][12:0] cell_real;
  logic [NCELL-1:0][2:0][12:0] cell_imag;

  for (genvar m = 0; m < NCELL; m++) begin : gen_cell
    corr_cell #(
      .CELL (m)
    ) u_cell (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .slot_hot     (slot_hot),
      .sample       (sample),
      .sample_valid (sample_ok),
      .flush        (flush),
      .copy         (edge_delay1),
      .shadow_real  (cell_real[m]),
      .shadow_imag  (cell_imag[m])
    );
  end

  // Power lanes
  logic [NRX-1:0][11:0] lane_power;

  for (genvar k = 0; k < NRX; k++) begin : gen_lane
    power_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .component    (sample[4*k +: 4]),
      .add          (power_add),
      .restart      (restart),
      .copy         (edge_delay1),
      .shadow_power (lane_power[k])
    );
  end

  // Word map
  logic [NWORD-1:0][12:0] word;

  for (genvar b = 0; b < NBASE; b++) begin : gen_word
    assign word[b]         = cell_real[b / P][b % P];
    assign word[NBASE + b] = cell_imag[b / P][b % P];
  end

  for (genvar k = 0; k < NRX; k++) begin : gen_power_word
    assign word[2 * NBASE + k] = {1'b0, lane_power[k]};
  end

  // Read-out tree
  // Stage 1 picks one word of each group of 16, stage 2 picks the group.
  localparam int NGROUP = NWORD / 16;

  logic [NGROUP-1:0][12:0] group_word;
  logic [3:0]              group_select;
  logic [12:0]             read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_word   <= '0;
      group_select <= '0;
    end else begin
      for (int g = 0; g < NGROUP; g++) begin
        group_word[g] <= word[16 * g + int'(read_addr[3:0])];
      end
      group_select <= read_addr[7:4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else if (group_select < 4'(NGROUP)) begin
      read_word <= group_word[group_select];
    end else begin
      read_word <= '0;
    end
  end

  // Bit 0 of every raw word is 0
  assign read_data = {read_word, 1'b0};

endmodule
