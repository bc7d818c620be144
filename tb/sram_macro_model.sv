// Two-port SRAM macro model with stored-data faults

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  string path;

  // the kit's functional memory core, connected as in the kit's own model
  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(9)
  ) core (
    .A_CLK(A_CLK),
    .A_DLY(A_DLY),
    .A_MEN(A_MEN),
    .A_ADDR(A_ADDR),
    .A_DIN(A_DIN),
    .A_BM(A_BM),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_DOUT(A_DOUT),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_CLK(A_BIST_CLK),
    .B_CLK(B_CLK),
    .B_DLY(B_DLY),
    .B_MEN(B_MEN),
    .B_ADDR(B_ADDR),
    .B_DIN(B_DIN),
    .B_BM(B_BM),
    .B_WEN(B_WEN),
    .B_REN(B_REN),
    .B_DOUT(B_DOUT),
    .B_BIST_EN(B_BIST_EN),
    .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN(B_BIST_DIN),
    .B_BIST_BM(B_BIST_BM),
    .B_BIST_MEN(B_BIST_MEN),
    .B_BIST_WEN(B_BIST_WEN),
    .B_BIST_REN(B_BIST_REN),
    .B_BIST_CLK(B_BIST_CLK)
  );

  // array fault acting on this macro's writes
  bit          fault_on = 1'b0;
  string       fault_kind = "";
  logic [8:0]  fault_address = '0;
  int unsigned fault_bit = 0;
  logic        fault_value = 1'b0;

  // port A after the macro's BIST multiplexer, as the kit's core selects it
  wire        write_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        write_enable = A_BIST_EN ? (A_BIST_MEN & A_BIST_WEN) : (A_MEN & A_WEN);
  wire [8:0]  write_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] write_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] write_mask = A_BIST_EN ? A_BIST_BM : A_BM;

  initial begin
    path = $sformatf("%m");
  end

  // take a request: flip bits of one stored word, or put an array fault on or off
  // The request comes at a falling clock edge, so a flip lands between two edges and never meets a
  // write or read of the same edge. The instance name in the pair buffer selects the memory.
  always @(sram_fault_pkg::requested) begin
    if (sram_fault_pkg::path_names(path, sram_fault_pkg::memory)) begin
      if (sram_fault_pkg::kind == "flip") begin
        core.mem_arr[sram_fault_pkg::address[8:0]] = core.mem_arr[sram_fault_pkg::address[8:0]] ^ sram_fault_pkg::flip;
      end else begin
        fault_on = sram_fault_pkg::array_fault_kind(sram_fault_pkg::kind);
        fault_kind = sram_fault_pkg::kind;
        fault_address = sram_fault_pkg::address[8:0];
        fault_bit = sram_fault_pkg::bit_number;
        fault_value = sram_fault_pkg::value;
      end
      sram_fault_pkg::applied++;
    end
  end

  // apply the array fault to a write of its word
  // The old word is taken before the edge, and the result replaces the core's own write 1 ps after
  // it, before any later edge can read it.
  always @(posedge write_clock) begin
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] data;
    logic [31:0] mask;
    logic [8:0]  address;
    logic [8:0]  alias_address;
    if (fault_on && write_enable === 1'b1 && write_address === fault_address) begin
      address = write_address;
      data = write_data;
      mask = write_mask;
      old_word = core.mem_arr[address];
      new_word = (old_word & ~mask) | (data & mask);
      #1ps;

      // write the masked bit from the data
      if (fault_kind == "mask") begin
        new_word[fault_bit] = data[fault_bit];
      end
      core.mem_arr[address] = new_word;

      // set the victim on a rise of the aggressor
      if (old_word[fault_bit] === 1'b0 && new_word[fault_bit] === 1'b1) begin
        if (fault_kind == "couple_address") begin
          core.mem_arr[address + 9'd1][fault_bit] = fault_value;
        end else if (fault_kind == "couple_bit") begin
          core.mem_arr[address][fault_bit + 1] = fault_value;
        end
      end

      // set the victim on a fall of the aggressor
      if (old_word[fault_bit] === 1'b1 && new_word[fault_bit] === 1'b0 && fault_kind == "couple_fall") begin
        core.mem_arr[address + 9'd1][fault_bit] = fault_value;
      end

      // hold the stuck bit
      if (fault_kind == "stuck") begin
        core.mem_arr[address][fault_bit] = fault_value;
      end

      // write the word whose address differs in the fault's address bit
      if (fault_kind == "alias") begin
        alias_address = address ^ (9'd1 << fault_bit);
        core.mem_arr[alias_address] = (core.mem_arr[alias_address] & ~mask) | (data & mask);
      end
    end
  end

endmodule
