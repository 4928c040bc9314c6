// ============================================================================
// fakeregfile_32x46.sv
// Head table macro simulation model
// ============================================================================

module fakeregfile_32x46 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in
);

  import oit_memory_fault_pkg::count_head_read;
  import oit_memory_fault_pkg::count_head_write;

  logic [45:0] memory [32];
  logic [45:0] scramble = 46'h2D5A_3C96_E1F0;
  string       instance_path;
  int unsigned instance_hash;
  int          fault_seen = -1;
  int          fill_seen  = 0;
  bit          fault_here = 1'b0;

  initial begin
    instance_path = $sformatf("%m");
    instance_hash = oit_memory_fault_pkg::path_hash(instance_path);
  end

  // Fault lookup
  always @(posedge rclk) begin
    if (fault_seen != oit_memory_fault_pkg::fault_generation) begin
      fault_seen = oit_memory_fault_pkg::fault_generation;
      fault_here = oit_memory_fault_pkg::instance_selected(instance_path);
    end
  end

  function automatic logic [45:0] stored_word(logic [4:0] address);
    logic [45:0] word;
    word = memory[address];
    if (fault_here && oit_memory_fault_pkg::fault_enable &&
        (oit_memory_fault_pkg::fault_word < 0 || oit_memory_fault_pkg::fault_word == int'(address))) begin
      word[oit_memory_fault_pkg::fault_bit] = oit_memory_fault_pkg::fault_value;
    end
    return word;
  endfunction

  // Read port
  always @(posedge rclk) begin
    scramble <= {scramble[44:0], scramble[45] ^ scramble[44] ^ scramble[40] ^ scramble[39]};
    if (ren_in) begin
      rdata_out <= stored_word(raddr_in);
      count_head_read(wen_in);
    end
    else begin
      // Unknown in four-state simulators, scrambled in two-state ones
      rdata_out <= {46{1'bx}} ^ scramble;
    end
  end

  // Write port
  always @(posedge wclk) begin
    if (fill_seen != oit_memory_fault_pkg::fill_generation) begin
      fill_seen <= oit_memory_fault_pkg::fill_generation;
      for (int address = 0; address < 32; address++) begin
        memory[address] <= 46'(oit_memory_fault_pkg::fill_word(instance_hash, address));
      end
    end

    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      count_head_write();
    end
  end

endmodule
