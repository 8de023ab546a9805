// Pixel input registers and the asynchronous FIFO into the core clock
//
// The pixel side registers the stream and writes it from a pix_tuser on into
// an 8-entry FIFO with Gray-coded pointers. A handshake keeps a reset of
// either side from showing the other a stale entry or a pointer in mid-jump:
// the writer raises write_valid only while its pointer is clean and steady,
// and the reader raises read_ready only while it reads. A reader that loses
// write_valid stops and clears its pointer, and only after read_ready has
// dropped does the writer clear its own pointer and start over.

module lpd_pixel_in (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic [31:0] pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tuser,
  input  logic        pix_tlast,
  input  logic        clk,
  input  logic        rst_n,
  output logic        fifo_valid,
  output logic [33:0] fifo_data,
  input  logic        fifo_pop,
  output logic        pix_domain_reset
);

  // Writer states. HOLD keeps the pointer where it is after a pixel reset
  // until the reader has stopped.
  typedef enum logic [1:0] {
    WRITER_HOLD,
    WRITER_SETTLE,
    WRITER_CLEAN,
    WRITER_RUN
  } writer_state_t;

  writer_state_t writer_state;
  logic          settle_count;
  logic          write_valid;
  logic          read_ready_synced;
  logic          in_frame;
  logic          pixel_valid;
  logic          pixel_user;
  logic          pixel_last;
  logic [31:0]   pixel_data;
  logic [33:0]   entry [8];
  logic [3:0]    write_pointer;
  logic [3:0]    write_gray;
  logic [3:0]    read_gray_synced;
  logic          full;
  logic          write_pixel;

  logic          read_ready;
  logic [2:0]    wait_count;
  logic          write_valid_synced;
  logic [3:0]    read_pointer;
  logic [3:0]    read_gray;
  logic [3:0]    write_gray_synced;
  logic          empty;
  logic          load;

  // input registers
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pixel_valid <= 1'b0;
      pixel_user <= 1'b0;
      pixel_last <= 1'b0;
    end else begin
      pixel_valid <= pix_tvalid;
      pixel_user <= pix_tuser;
      pixel_last <= pix_tlast;
    end
  end

  always_ff @(posedge pix_clk) begin
    pixel_data <= pix_tdata;
  end

  // handshake from the reader
  // This chain has no reset: after a pixel reset the writer must see the
  // reader's real state before it may clear its pointer.
  lpd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_ready (
    .clk   (pix_clk),
    .rst_n (1'b1),
    .d     (read_ready),
    .q     (read_ready_synced)
  );

  lpd_sync #(
    .WIDTH       (4),
    .RESET_VALUE (4'd0)
  ) u_sync_read_gray (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // writer handshake
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      writer_state <= WRITER_HOLD;
      settle_count <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      case (writer_state)
        WRITER_HOLD: begin
          if (!read_ready_synced)
            writer_state <= WRITER_SETTLE;
        end
        WRITER_SETTLE: begin
          settle_count <= !settle_count;
          if (settle_count) begin
            writer_state <= WRITER_CLEAN;
            write_valid <= 1'b1;
          end
        end
        WRITER_CLEAN: begin
          if (read_ready_synced)
            writer_state <= WRITER_RUN;
        end
        WRITER_RUN: begin
          if (!read_ready_synced) begin
            writer_state <= WRITER_SETTLE;
            write_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // write side
  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write_pixel = writer_state == WRITER_RUN && pixel_valid && (in_frame || pixel_user) && !full;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n)
      in_frame <= 1'b0;
    else if (writer_state != WRITER_RUN)
      in_frame <= 1'b0;
    else if (write_pixel && pixel_user)
      in_frame <= 1'b1;
  end

  // The write pointer has no reset. It is cleared on the way into SETTLE,
  // which happens only while the reader is known to be stopped.
  always_ff @(posedge pix_clk) begin
    if ((writer_state == WRITER_HOLD || writer_state == WRITER_RUN) && !read_ready_synced) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_pixel) begin
      write_pointer <= write_pointer + 4'd1;
      write_gray <= (write_pointer + 4'd1) ^ ((write_pointer + 4'd1) >> 1);
    end
  end

  always_ff @(posedge pix_clk) begin
    if (write_pixel)
      entry[write_pointer[2:0]] <= {pixel_user, pixel_last, pixel_data};
  end

  // handshake from the writer
  lpd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_valid (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_valid),
    .q     (write_valid_synced)
  );

  lpd_sync #(
    .WIDTH       (4),
    .RESET_VALUE (4'd0)
  ) u_sync_write_gray (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // reader handshake
  // After its own reset the reader keeps read_ready low for six more cycles.
  // With a reset of at least three cycles that covers the writer's reaction
  // and the trip back through both synchronizers, so that a write_valid
  // still in flight from before is not taken for the writer's answer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      wait_count <= '0;
    end else if (read_ready) begin
      if (!write_valid_synced)
        read_ready <= 1'b0;
      wait_count <= '0;
    end else if (wait_count == 3'd6) begin
      read_ready <= write_valid_synced;
    end else begin
      wait_count <= wait_count + 3'd1;
    end
  end

  assign pix_domain_reset = !read_ready;

  // read side
  assign empty = read_gray == write_gray_synced;
  assign load = read_ready && write_valid_synced && !empty && (!fifo_valid || fifo_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (!read_ready) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (load) begin
      read_pointer <= read_pointer + 4'd1;
      read_gray <= (read_pointer + 4'd1) ^ ((read_pointer + 4'd1) >> 1);
    end
  end

  // Output register. The entry was written at least two core cycles before
  // its pointer arrives here, so the read is a plain data crossing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_valid <= 1'b0;
      fifo_data <= '0;
    end else if (!read_ready || !write_valid_synced) begin
      fifo_valid <= 1'b0;
    end else if (load) begin
      fifo_valid <= 1'b1;
      fifo_data <= entry[read_pointer[2:0]];
    end else if (fifo_pop) begin
      fifo_valid <= 1'b0;
    end
  end

endmodule
