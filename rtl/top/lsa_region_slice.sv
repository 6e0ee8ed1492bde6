// Region table slice for the two sectors of one column, in both banks.
module lsa_region_slice #(
  parameter int REGIONS = 16
) (
  input  logic             clock,
  input  logic             scan_en,
  input  logic             bank,              // active bank
  input  logic [7:0]       line_code,         // region code of the word being weighted
  input  logic [4:0]       access_region,     // shadow entry of a configuration access
  input  logic             access_side,       // sector 2j+1 when high
  input  logic             write,
  input  logic [11:0]      write_data,
  output logic [1:0][11:0] weight,            // active bank, one per sector
  output logic [11:0]      shadow_weight      // shadow bank, addressed entry
);

  logic [11:0]                  stored [2][REGIONS][2];   // bank, region, side
  logic [1:0][7:0]              index;
  logic [1:0][REGIONS-1:0]      hit;
  logic [1:0][1:0][11:0]        lookup;

  // STORAGE
  // Each 12-bit entry has its own gate, since APB writes one entry at a time
  // and the line never writes the table.
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    for (genvar r = 0; r < REGIONS; r++) begin : gen_region
      for (genvar s = 0; s < 2; s++) begin : gen_side
        logic        entry_enable;
        logic        entry_clock;
        logic [11:0] entry_q;

        assign entry_enable = write && (bank != 1'(b)) && (access_region == 5'(r)) && (access_side == 1'(s));

        lsa_clock_gate u_gate (
          .clk        (clock),
          .enable     (entry_enable),
          .test_enable(scan_en),
          .gclk       (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
          entry_q <= write_data;
        end

        assign stored[b][r][s] = entry_q;
      end
    end
  end

  // LOOKUP
  // The active bank is indexed by the line's region code, the shadow bank by
  // the configuration access. Codes of REGIONS or more hit no entry and give 0.
  for (genvar b = 0; b < 2; b++) begin : gen_lookup
    assign index[b] = (bank == 1'(b)) ? line_code : {3'd0, access_region};

    for (genvar r = 0; r < REGIONS; r++) begin : gen_hit
      assign hit[b][r] = index[b] == 8'(r);
    end

    always_comb begin
      lookup[b] = '0;
      for (int r = 0; r < REGIONS; r++) begin
        lookup[b][0] = lookup[b][0] | (stored[b][r][0] & {12{hit[b][r]}});
        lookup[b][1] = lookup[b][1] | (stored[b][r][1] & {12{hit[b][r]}});
      end
    end
  end

  assign weight = bank ? lookup[1] : lookup[0];
  assign shadow_weight = bank ? lookup[0][access_side] : lookup[1][access_side];

endmodule
