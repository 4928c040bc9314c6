// ============================================================================
// fakeram_256x64.sv
// Node bank macro simulation model
// ============================================================================

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  import oit_memory_fault_pkg::count_node_access;

  logic [63:0] memory [256];
  logic [63:0] scramble = 64'h9E37_79B9_7F4A_7C15;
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
  always @(posedge clk) begin
    if (fault_seen != oit_memory_fault_pkg::fault_generation) begin
      fault_seen = oit_memory_fault_pkg::fault_generation;
      fault_here = oit_memory_fault_pkg::instance_selected(instance_path);
    end
  end

  function automatic logic [63:0] stored_word(logic [7:0] address);
    logic [63:0] word;
    word = memory[address];
    if (fault_here && oit_memory_fault_pkg::fault_enable &&
        (oit_memory_fault_pkg::fault_word < 0 || oit_memory_fault_pkg::fault_word == int'(address))) begin
      word[oit_memory_fault_pkg::fault_bit] = oit_memory_fault_pkg::fault_value;
    end
    return word;
  endfunction

  // Access
  always @(posedge clk) begin
    scramble <= {scramble[62:0], scramble[63] ^ scramble[62] ^ scramble[60] ^ scramble[59]};

    if (fill_seen != oit_memory_fault_pkg::fill_generation) begin
      fill_seen <= oit_memory_fault_pkg::fill_generation;
      for (int address = 0; address < 256; address++) begin
        memory[address] <= oit_memory_fault_pkg::fill_word(instance_hash, address);
      end
    end

    if (ce_in) begin
      rd_out <= stored_word(addr_in);
      count_node_access();
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
    else begin
      // Unknown in four-state simulators, scrambled in two-state ones, so a
      // design that relies on stale read data fails either way.
      rd_out <= {64{1'bx}} ^ scramble;
    end
  end

endmodule
