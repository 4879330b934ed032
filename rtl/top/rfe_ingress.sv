// Ingress port, skid buffer and slice hash

module rfe_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         core_ready,
  input  logic [97:0]  hash_key,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  output logic         head_valid,
  output logic [143:0] head_data,
  output logic [2:0]   head_slice,
  input  logic         head_pop
);

  logic         full;
  logic         accept;
  logic [239:0] entry_in;
  logic [239:0] entry_head;
  logic [95:0]  address;

  // Keep the slice's fields and the outer address pair; bits 159:144 are reserved
  assign entry_in = {in_data[255:160], in_data[143:0]};

  // Take a descriptor only with the core out of its sweep and room in the
  // buffer. The port closes with the synchronizer's output, as soon as the
  // reset pin falls; the registers reset a cycle later from their own copy.
  assign in_ready = port_rst_n && core_ready && !full;
  assign accept = in_valid && in_ready;

  // Port register (head) and skid entry
  rfe_fifo2 #(
    .WIDTH (240)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (accept),
    .push_data (entry_in),
    .pop       (head_pop),
    .valid     (head_valid),
    .data      (entry_head),
    .full      (full)
  );

  assign head_data = entry_head[143:0];
  assign address = entry_head[239:144];

  // Toeplitz hash of {dst, src}: x[j] is address[95 - j], and result bit i
  // takes x[j] where key bit 97 - i - j is set
  always_comb begin
    head_slice = 3'b000;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 96; j++) begin
        head_slice[i] = head_slice[i] ^ (address[95 - j] & hash_key[97 - i - j]);
      end
    end
  end

endmodule
