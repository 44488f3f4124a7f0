// ============================================================================
// edrx_byte_out.sv : byte stream and east output registers
// ============================================================================

module edrx_byte_out
  import edrx_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // marker
  input  logic                sfd_mark,
  input  logic [CHIP_W-1:0]   sfd_stamp,

  // decoded bytes and frame end
  input  logic                payload,
  input  logic                byte_valid,
  input  logic [7:0]          byte_data,
  input  logic                byte_last,
  input  logic                byte_error,
  input  logic                term_req,
  output logic                stream_busy,

  // east outputs
  output logic [7:0]          rx_data,
  output logic                rx_valid,
  output logic                rx_last,
  output logic                rx_error,
  output logic                rx_sfd,
  output logic [CHIP_W-1:0]   rx_timestamp
);

  logic   stream_open;
  logic   term_pending;
  logic   take_byte;

  assign take_byte   = payload && byte_valid && stream_open && !term_pending;
  assign stream_busy = stream_open || term_pending || sfd_mark;

  // ==========================================================================
  // Stream state
  // ==========================================================================

  // A termination request closes the stream one cycle later, so that the
  // beat never shares a cycle with rx_sfd or with the frame's last byte.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_open  <= 1'b0;
      term_pending <= 1'b0;
    end else begin
      if (term_pending) begin
        term_pending <= 1'b0;
        stream_open  <= 1'b0;
      end else if (take_byte && byte_last) begin
        stream_open  <= 1'b0;
      end else if (sfd_mark) begin
        stream_open  <= 1'b1;
      end

      if (term_req && !term_pending && (sfd_mark || (stream_open && !(take_byte && byte_last)))) begin
        term_pending <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // East output registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_data      <= '0;
      rx_valid     <= 1'b0;
      rx_last      <= 1'b0;
      rx_error     <= 1'b0;
      rx_sfd       <= 1'b0;
      rx_timestamp <= '0;
    end else begin
      rx_sfd <= sfd_mark;
      if (sfd_mark) begin
        rx_timestamp <= sfd_stamp;
      end

      if (term_pending) begin
        rx_data  <= '0;
        rx_valid <= 1'b1;
        rx_last  <= 1'b1;
        rx_error <= 1'b1;
      end else if (take_byte) begin
        rx_data  <= byte_data;
        rx_valid <= 1'b1;
        rx_last  <= byte_last;
        rx_error <= byte_last && byte_error;
      end else begin
        rx_data  <= '0;
        rx_valid <= 1'b0;
        rx_last  <= 1'b0;
        rx_error <= 1'b0;
      end
    end
  end

endmodule
