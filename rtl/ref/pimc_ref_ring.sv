// Basis ring: five 256 x 128 memories, entry p in bank p mod 5 at row p / 5
//
// A basis write always has the bank. A read that meets a write to its bank
// waits one cycle, and the next write goes to another bank, so the read data
// are in the capture register two or three cycles after the request.
module pimc_ref_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_enable,
  input  logic [2:0]   write_bank,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data,

  input  logic         read_request,
  input  logic [2:0]   read_bank,
  input  logic [7:0]   read_row,
  output logic [127:0] read_data
);

  logic         read_waiting;
  logic         read_active;
  logic         read_issue;
  logic         read_done;
  logic [2:0]   read_bank_held;
  logic [7:0]   read_row_held;
  logic [2:0]   issue_bank;
  logic [7:0]   issue_row;
  logic [2:0]   done_bank;
  logic [127:0] bank_data [5];

  // arbitration
  assign read_active = read_request | read_waiting;
  assign issue_bank = read_waiting ? read_bank_held : read_bank;
  assign issue_row = read_waiting ? read_row_held : read_row;
  assign read_issue = read_active & !(write_enable & (write_bank == issue_bank));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_waiting <= read_active & !read_issue;
      read_done <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_bank_held <= read_bank;
      read_row_held <= read_row;
    end
    if (read_issue) begin
      done_bank <= issue_bank;
    end
  end

  // memories
  for (genvar bank = 0; bank < 5; bank++) begin : g_bank
    logic       bank_write;
    logic       bank_read;
    logic [7:0] bank_address;

    assign bank_write = write_enable & (write_bank == 3'(bank));
    assign bank_read = read_issue & (issue_bank == 3'(bank));
    assign bank_address = bank_write ? write_row : issue_row;

    pimc_sram u_sram (
      .clk   (clk),
      .ce    (bank_write | bank_read),
      .we    (bank_write),
      .addr  (bank_address),
      .wdata (write_data),
      .rdata (bank_data[bank])
    );
  end

  // capture
  logic capture_clock;

  pimc_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_done),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  logic [127:0] selected;

  always_comb begin
    selected = bank_data[0];
    for (int bank = 1; bank < 5; bank++) begin
      if (done_bank == 3'(bank)) begin
        selected = bank_data[bank];
      end
    end
  end

  always_ff @(posedge capture_clock) begin
    read_data <= selected;
  end

endmodule
