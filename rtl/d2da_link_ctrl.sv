// Link state of one channel pair: init exchange, link-up and fatal peer errors.
module d2da_link_ctrl
  import d2da_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       init_received,
  input  logic       init_peer_seen,
  input  logic       noninit_received,
  input  logic       ack_out_of_window,
  output logic [1:0] link_state,
  output logic       link_ready,
  output logic       peer_seen,
  output logic       fatal
);

  logic noninit_since_up;                // a good non-init flit arrived while up
  logic peer_known;
  logic go_up;
  logic peer_reset;

  // TRANSITIONS
  // The first init from the peer counts in the cycle it arrives, so an init
  // that already reports peer-seen brings the link up at once.
  assign peer_known = peer_seen | init_received;
  assign go_up = peer_known & ((init_received & init_peer_seen) | noninit_received);

  // An init while up means that the peer was reset alone. One that still
  // reports peer-seen can be a late copy of the exchange, until the peer has
  // sent anything else.
  assign peer_reset = init_received & (~init_peer_seen | noninit_since_up);

  // STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      link_state <= LINK_INIT;
      peer_seen <= 1'b0;
      noninit_since_up <= 1'b0;
    end else begin
      case (link_state)
        LINK_INIT: begin
          if (init_received) begin
            peer_seen <= 1'b1;
          end
          if (go_up) begin
            link_state <= LINK_UP;
            noninit_since_up <= noninit_received;
          end
        end
        LINK_UP: begin
          if (noninit_received) begin
            noninit_since_up <= 1'b1;
          end
          if (peer_reset || ack_out_of_window) begin
            link_state <= LINK_ERROR;
          end
        end
        default: begin
          link_state <= LINK_ERROR;
        end
      endcase
    end
  end

  // A side that is up sends no sequenced flit until the peer has shown, by a
  // non-init flit, that it is up too. Otherwise a peer reset alone right after
  // link-up could come up again on an old init and take the old flits.
  assign link_ready = (link_state == LINK_UP) & noninit_since_up;

  assign fatal = (link_state == LINK_ERROR);

endmodule
