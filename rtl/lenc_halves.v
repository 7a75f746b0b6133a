// ============================================================================
// lenc_halves.v : bank half ownership and symbol events
// ============================================================================
`default_nettype none

module lenc_halves (
  input  wire       clk,
  input  wire       rst,
  input  wire [3:0] streams_used,
  input  wire       symbol_begin,
  input  wire       symbol_end_ppdu,
  input  wire [3:0] lane_write_done,
  output wire       write_ready,
  output reg        write_half,
  input  wire [3:0] lane_read_done,
  output wire [3:0] read_enable,
  output reg  [3:0] read_half,
  input  wire [3:0] stream_last_sent,
  output wire       evt_symbol_done,
  output wire       evt_ppdu_done
);

  integer s;
  integer t;
  integer c;

  // ==========================================================================
  // Writer
  // ==========================================================================

  reg        writing;
  reg  [3:0] written;
  reg        writing_ppdu_last;
  reg  [3:0] readers_low;
  reg  [3:0] readers_high;

  wire [3:0] written_next = written | lane_write_done;
  wire       write_complete = writing & (&written_next);
  wire [3:0] readers_write = write_half ? readers_high : readers_low;

  assign write_ready = ~rst & ~writing & ~|readers_write;

  // ==========================================================================
  // Readers
  // ==========================================================================

  // A half stays owned by the readers while any stream in use still has to
  // read it. A stream that no member holds is moved past the half at once.
  reg  [3:0] readers_low_next;
  reg  [3:0] readers_high_next;
  reg  [3:0] read_half_next;

  assign read_enable = (read_half & readers_high) | (~read_half & readers_low);

  always @* begin
    readers_low_next  = readers_low;
    readers_high_next = readers_high;
    read_half_next    = read_half;
    for (s = 0; s < 4; s = s + 1) begin
      if (lane_read_done[s]) begin
        if (read_half[s]) begin
          readers_high_next[s] = 1'b0;
        end else begin
          readers_low_next[s] = 1'b0;
        end
        read_half_next[s] = ~read_half[s];
      end
      if (write_complete && !streams_used[s]) begin
        read_half_next[s] = ~write_half;
      end
    end
    if (write_complete) begin
      if (write_half) begin
        readers_high_next = streams_used;
      end else begin
        readers_low_next = streams_used;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      writing           <= 1'b0;
      written           <= 4'd0;
      writing_ppdu_last <= 1'b0;
      write_half        <= 1'b0;
      readers_low       <= 4'd0;
      readers_high      <= 4'd0;
      read_half         <= 4'd0;
    end else begin
      readers_low  <= readers_low_next;
      readers_high <= readers_high_next;
      read_half    <= read_half_next;

      if (symbol_begin) begin
        writing <= 1'b1;
      end else if (write_complete) begin
        writing <= 1'b0;
      end

      if (write_complete) begin
        written    <= 4'd0;
        write_half <= ~write_half;
      end else if (writing) begin
        written <= written_next;
      end

      if (symbol_end_ppdu) begin
        writing_ppdu_last <= 1'b1;
      end else if (write_complete) begin
        writing_ppdu_last <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Symbol events
  // ==========================================================================

  // Each stream counts the symbols it has sent that are not yet done on
  // every stream. A fast stream can lead the slowest by up to three.
  reg  [1:0] sent_count [0:3];
  reg  [1:0] outstanding;
  reg        ppdu_last_pending;
  reg  [3:0] stream_ready;

  always @* begin
    for (t = 0; t < 4; t = t + 1) begin
      stream_ready[t] = ~streams_used[t] | stream_last_sent[t] | (sent_count[t] != 2'd0);
    end
  end

  assign evt_symbol_done = (|streams_used) & (&stream_ready) & (outstanding != 2'd0);
  assign evt_ppdu_done   = evt_symbol_done & ppdu_last_pending & (outstanding == 2'd1);

  always @(posedge clk) begin
    if (rst) begin
      for (c = 0; c < 4; c = c + 1) begin
        sent_count[c] <= 2'd0;
      end
      outstanding       <= 2'd0;
      ppdu_last_pending <= 1'b0;
    end else begin
      for (c = 0; c < 4; c = c + 1) begin
        sent_count[c] <= sent_count[c] + {1'b0, stream_last_sent[c]} - {1'b0, evt_symbol_done & streams_used[c]};
      end

      outstanding <= outstanding + {1'b0, write_complete} - {1'b0, evt_symbol_done};

      if (write_complete && writing_ppdu_last) begin
        ppdu_last_pending <= 1'b1;
      end else if (evt_ppdu_done) begin
        ppdu_last_pending <= 1'b0;
      end
    end
  end

endmodule

`default_nettype wire
