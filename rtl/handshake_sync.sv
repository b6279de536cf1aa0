module handshake_sync (
  // requesting side
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_pin_rst_n,
  input  logic source_start,
  input  logic source_cancel,
  output logic source_idle,
  output logic source_done,
  output logic source_peer_ready,

  // serving side
  input  logic destination_clk,
  input  logic destination_rst_n,
  output logic destination_start,
  input  logic destination_finish
);

  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_BUSY,
    SERVE_ORPHAN
  } serve_t;

  logic   request;
  logic   request_synced;
  logic   request_seen;
  logic   source_ready;
  logic   acknowledge;
  logic   acknowledge_seen;
  logic   acknowledge_rise;
  logic   acknowledge_fall;
  serve_t serve_state;

  // request level, held until the acknowledge is seen or the access is given up
  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else if (source_start | source_done | source_cancel) begin
      request <= source_start;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // the serving side is out of reset
  sync_2ff u_peer_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (destination_rst_n),
    .q     (source_peer_ready)
  );

  assign source_done = request & acknowledge_seen;
  assign source_idle = ~request & ~acknowledge_seen;

  sync_2ff u_request_sync (
    .clk   (destination_clk),
    .rst_n (destination_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // The request register is unknown until the requesting side's clock has
  // taken its reset, so the serving side follows the reset pin itself and
  // ignores the request until that side has left reset.
  sync_2ff u_source_sync (
    .clk   (destination_clk),
    .rst_n (destination_rst_n),
    .d     (source_pin_rst_n),
    .q     (source_ready)
  );

  assign request_seen = request_synced & source_ready;

  // a request withdrawn while it is served leaves the service to finish without
  // an acknowledge, so that a later request never takes its acknowledge.
  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) begin
      serve_state <= SERVE_IDLE;
    end else begin
      case (serve_state)
        SERVE_IDLE: begin
          if (destination_start) begin
            serve_state <= SERVE_BUSY;
          end
        end
        SERVE_BUSY: begin
          if (destination_finish) begin
            serve_state <= SERVE_IDLE;
          end else if (!request_seen) begin
            serve_state <= SERVE_ORPHAN;
          end
        end
        default: begin
          if (destination_finish) begin
            serve_state <= SERVE_IDLE;
          end
        end
      endcase
    end
  end

  assign acknowledge_rise = destination_finish & (serve_state == SERVE_BUSY) & request_seen;
  assign acknowledge_fall = acknowledge & ~request_seen;

  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) begin
      acknowledge <= 1'b0;
    end else if (acknowledge_rise | acknowledge_fall) begin
      acknowledge <= acknowledge_rise;
    end
  end

  assign destination_start = (serve_state == SERVE_IDLE) & ~acknowledge & request_seen;

endmodule
