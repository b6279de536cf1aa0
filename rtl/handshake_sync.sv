module handshake_sync (
  // requesting side
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_pin_rst_n,
  input  logic source_start,
  output logic source_idle,
  output logic source_done,
  output logic source_refused,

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
  logic   refused;
  logic   serving;
  logic   answer_served;
  logic   answer_refused;
  serve_t serve_state;

  // request level, held until the acknowledge is seen
  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else if (source_start | source_done) begin
      request <= source_start;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign source_done = request & acknowledge_seen;
  assign source_idle = ~request & ~acknowledge_seen;
  assign source_refused = refused;

  // The request register is unknown until the requesting side's clock has
  // taken its reset, so the serving side follows the reset pin itself and
  // ignores the request until that side has left reset.
  reset_sync u_source_sync (
    .clk      (destination_clk),
    .rst_n_in (source_pin_rst_n),
    .rst_n_out(source_ready)
  );

  sync_2ff u_request_sync (
    .clk   (destination_clk),
    .rst_n (source_ready),
    .d     (request),
    .q     (request_synced)
  );

  assign request_seen = request_synced & source_ready;

  // The serving side's reset ends a service but not the handshake. Every request
  // gets exactly one answer from this side, so that an access served before a
  // reset is never served again and one that meets the reset is refused.
  assign serving = destination_rst_n;

  always_ff @(posedge destination_clk) begin
    if (!serving) begin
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

  assign answer_served = serving & destination_finish & (serve_state == SERVE_BUSY) & request_seen;
  assign answer_refused = ~serving & request_seen & ~acknowledge;

  // a request withdrawn while it is served leaves the service to finish without
  // an acknowledge, so that a later request never takes its acknowledge.
  always_ff @(posedge destination_clk) begin
    if (!request_seen) begin
      acknowledge <= 1'b0;
    end else if (answer_served | answer_refused) begin
      acknowledge <= 1'b1;
    end
  end

  // held with the acknowledge
  always_ff @(posedge destination_clk) begin
    if (answer_served | answer_refused) begin
      refused <= answer_refused;
    end
  end

  assign destination_start = serving & (serve_state == SERVE_IDLE) & ~acknowledge & request_seen;

endmodule
