// Link beat FIFO

module link_fifo (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        scan_en,
  input  logic [81:0] write_data,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  output logic        read_available,
  output logic [81:0] read_data
);

  logic [3:0]       write_gray_q;
  logic [3:0]       write_binary;
  logic [3:0]       write_gray_sync;
  logic             write_full;
  logic             write_enable;
  logic             resync_q;
  logic [7:0]       entry_write;
  logic [7:0][81:0] entry_data;
  logic [3:0]       read_gray_q;
  logic [3:0]       read_binary;
  logic [3:0]       read_gray_sync;

  // convert pointers between Gray and binary
  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  function automatic logic [3:0] binary_to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // compare against the synchronized read pointer
  assign write_binary = gray_to_binary(write_gray_q);
  assign write_full   = (write_gray_q == {~read_gray_sync[3:2], read_gray_sync[1:0]});

  // A beat that finds the FIFO full breaks its frame or packet, so the rest of it is dropped up to the next start
  // beat. The reader then sees a cut frame or packet followed by a start, and discards and counts it.
  assign write_enable = !write_full && (write_data[80] || !resync_q);

  // advance the write pointer
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      write_gray_q <= '0;
      resync_q     <= 1'b0;
    end else begin
      if (write_enable) begin
        write_gray_q <= binary_to_gray(write_binary + 4'd1);
      end
      if (write_full) begin
        resync_q <= 1'b1;
      end else if (write_enable) begin
        resync_q <= 1'b0;
      end
    end
  end

  // store beats, one clock gate per entry
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic        entry_clk;
    logic [81:0] data_q;

    assign entry_write[entry] = write_enable && (write_binary[2:0] == 3'(entry));

    clock_gate u_gate (
      .clk        (link_clk),
      .enable     (entry_write[entry]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge link_rst_n) begin
      if (!link_rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= write_data;
      end
    end

    assign entry_data[entry] = data_q;
  end

  // synchronize the Gray pointers
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pointer_sync
    sync_2ff u_read_sync (
      .clk  (link_clk),
      .rst_n(link_rst_n),
      .d    (read_gray_q[bit_index]),
      .q    (read_gray_sync[bit_index])
    );

    sync_2ff u_write_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (write_gray_q[bit_index]),
      .q    (write_gray_sync[bit_index])
    );
  end

  // read entries that the synchronized write pointer has passed
  assign read_binary    = gray_to_binary(read_gray_q);
  assign read_available = (read_gray_q != write_gray_sync);
  assign read_data      = entry_data[read_binary[2:0]];

  // advance the read pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_gray_q <= '0;
    end else if (read_enable) begin
      read_gray_q <= binary_to_gray(read_binary + 4'd1);
    end
  end

endmodule
