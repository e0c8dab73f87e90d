// Hold queue against its reset mutant, outputs compared on every step
module hold_queue_miter
  import txs_pkg::*;
#(
  parameter int HOLD_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_enable,
  input  logic [15:0]  ack_timeout,
  input  logic         link_up,
  input  logic         lane_rst_n,
  input  logic         slot_load,
  input  logic [1:0]   slot_kind,
  input  logic [111:0] slot_body,
  input  logic         slot_class,
  input  logic [7:0]   slot_start,
  input  logic [6:0]   slot_beats,
  input  logic [4:0]   slot_ring_idx,
  input  logic         header_waiting,
  input  logic         ack_valid,
  input  logic         ack_good,
  input  logic [3:0]   ack_seq,
  input  logic         credit_valid,
  input  logic         sync_sent,
  input  logic         retry_sent,
  input  logic         header_sent,
  input  logic         header_sent_replay,
  input  logic [3:0]   header_sent_seq,
  input  logic         payload_busy,
  input  logic [3:0]   payload_seq
);

  // Outputs of both copies
  typedef struct packed {
    logic         link_recover_req;
    logic         alloc_ok;
    logic         port_up;
    logic         release_valid;
    logic         release_class;
    logic [4:0]   release_ring_idx;
    logic         port_down;
    logic         sync_due;
    logic         commands_ok;
    logic [3:0]   alloc_seq;
    logic         retry_due;
    logic         replay_active;
    logic         replay_valid;
    logic [3:0]   replay_seq;
    logic [111:0] replay_body;
    logic         replay_is_data;
    logic         replay_class;
    logic [7:0]   replay_start;
    logic [6:0]   replay_beats;
    logic         bad_ack;
    logic         timeout;
    logic         protocol_error;
    logic         replay_running;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  // Copies
  txs_hold_queue #(
    .HOLD_DEPTH (HOLD_DEPTH)
  ) gold (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .port_enable        (port_enable),
    .ack_timeout        (ack_timeout),
    .link_up            (link_up),
    .lane_rst_n         (lane_rst_n),
    .link_recover_req   (original.link_recover_req),
    .slot_load          (slot_load),
    .slot_kind          (slot_kind),
    .slot_body          (slot_body),
    .slot_class         (slot_class),
    .slot_start         (slot_start),
    .slot_beats         (slot_beats),
    .slot_ring_idx      (slot_ring_idx),
    .header_waiting     (header_waiting),
    .alloc_ok           (original.alloc_ok),
    .port_up            (original.port_up),
    .ack_valid          (ack_valid),
    .ack_good           (ack_good),
    .ack_seq            (ack_seq),
    .credit_valid       (credit_valid),
    .release_valid      (original.release_valid),
    .release_class      (original.release_class),
    .release_ring_idx   (original.release_ring_idx),
    .port_down          (original.port_down),
    .sync_due           (original.sync_due),
    .commands_ok        (original.commands_ok),
    .alloc_seq          (original.alloc_seq),
    .retry_due          (original.retry_due),
    .replay_active      (original.replay_active),
    .replay_valid       (original.replay_valid),
    .replay_seq         (original.replay_seq),
    .replay_body        (original.replay_body),
    .replay_is_data     (original.replay_is_data),
    .replay_class       (original.replay_class),
    .replay_start       (original.replay_start),
    .replay_beats       (original.replay_beats),
    .sync_sent          (sync_sent),
    .retry_sent         (retry_sent),
    .header_sent        (header_sent),
    .header_sent_replay (header_sent_replay),
    .header_sent_seq    (header_sent_seq),
    .payload_busy       (payload_busy),
    .payload_seq        (payload_seq),
    .bad_ack            (original.bad_ack),
    .timeout            (original.timeout),
    .protocol_error     (original.protocol_error),
    .replay_running     (original.replay_running)
  );

  txs_hold_queue_mutant #(
    .HOLD_DEPTH (HOLD_DEPTH)
  ) gate (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .port_enable        (port_enable),
    .ack_timeout        (ack_timeout),
    .link_up            (link_up),
    .lane_rst_n         (lane_rst_n),
    .link_recover_req   (mutant.link_recover_req),
    .slot_load          (slot_load),
    .slot_kind          (slot_kind),
    .slot_body          (slot_body),
    .slot_class         (slot_class),
    .slot_start         (slot_start),
    .slot_beats         (slot_beats),
    .slot_ring_idx      (slot_ring_idx),
    .header_waiting     (header_waiting),
    .alloc_ok           (mutant.alloc_ok),
    .port_up            (mutant.port_up),
    .ack_valid          (ack_valid),
    .ack_good           (ack_good),
    .ack_seq            (ack_seq),
    .credit_valid       (credit_valid),
    .release_valid      (mutant.release_valid),
    .release_class      (mutant.release_class),
    .release_ring_idx   (mutant.release_ring_idx),
    .port_down          (mutant.port_down),
    .sync_due           (mutant.sync_due),
    .commands_ok        (mutant.commands_ok),
    .alloc_seq          (mutant.alloc_seq),
    .retry_due          (mutant.retry_due),
    .replay_active      (mutant.replay_active),
    .replay_valid       (mutant.replay_valid),
    .replay_seq         (mutant.replay_seq),
    .replay_body        (mutant.replay_body),
    .replay_is_data     (mutant.replay_is_data),
    .replay_class       (mutant.replay_class),
    .replay_start       (mutant.replay_start),
    .replay_beats       (mutant.replay_beats),
    .sync_sent          (sync_sent),
    .retry_sent         (retry_sent),
    .header_sent        (header_sent),
    .header_sent_replay (header_sent_replay),
    .header_sent_seq    (header_sent_seq),
    .payload_busy       (payload_busy),
    .payload_seq        (payload_seq),
    .bad_ack            (mutant.bad_ack),
    .timeout            (mutant.timeout),
    .protocol_error     (mutant.protocol_error),
    .replay_running     (mutant.replay_running)
  );

  // Common power-up state
  // Both copies start from the same arbitrary state, and with a free-running clock the latches
  // of the clock gates are part of it. We leave rst_n free, so a run may start with no reset at
  // all or reset at any time; a flop left out here only makes the proof harder, never wrong.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (gold.state == gate.state);
      assume (gold.lane_rst_n_q == gate.lane_rst_n_q);
      assume (gold.link_seen_low == gate.link_seen_low);
      assume (gold.link_recover_req == gate.link_recover_req);
      assume (gold.occupied == gate.occupied);
      assume (gold.unacked == gate.unacked);
      assume (gold.head == gate.head);
      assume (gold.oldest == gate.oldest);
      assume (gold.tail == gate.tail);
      assume (gold.next_seq == gate.next_seq);
      assume (gold.oldest_seq == gate.oldest_seq);
      assume (gold.release_valid == gate.release_valid);
      assume (gold.release_class == gate.release_class);
      assume (gold.release_ring_idx == gate.release_ring_idx);
      assume (gold.retry_due == gate.retry_due);
      assume (gold.replay_active == gate.replay_active);
      assume (gold.replay_position == gate.replay_position);
      assume (gold.replay_seq == gate.replay_seq);
      assume (gold.credits == gate.credits);
      assume (gold.charge_replay == gate.charge_replay);
      assume (gold.alloc_ok == gate.alloc_ok);
      assume (gold.timer == gate.timer);
      assume (gold.timer_over == gate.timer_over);
      assume (gold.bad_ack == gate.bad_ack);
      assume (gold.timeout == gate.timeout);
      assume (gold.protocol_error == gate.protocol_error);
    end
  end

  for (genvar i = 0; i < HOLD_DEPTH; i++) begin : g_entry
    always_comb begin
      if (first) begin
        assume (gold.entry_seq[i] == gate.entry_seq[i]);
        assume (gold.g_entry[i].body == gate.g_entry[i].body);
        assume (gold.g_entry[i].is_data == gate.g_entry[i].is_data);
        assume (gold.g_entry[i].class_bit == gate.g_entry[i].class_bit);
        assume (gold.g_entry[i].start == gate.g_entry[i].start);
        assume (gold.g_entry[i].beats == gate.g_entry[i].beats);
        assume (gold.g_entry[i].ring_idx == gate.g_entry[i].ring_idx);
`ifdef MULTICLOCK
        assume (gold.g_entry[i].u_entry_gate.u_icg.enable_latched
                == gate.g_entry[i].u_entry_gate.u_icg.enable_latched);
`endif
      end
    end
  end

  // Outputs
  always_comb begin
    assert (original.link_recover_req == mutant.link_recover_req);
    assert (original.alloc_ok == mutant.alloc_ok);
    assert (original.port_up == mutant.port_up);
    assert (original.release_valid == mutant.release_valid);
    assert (original.release_class == mutant.release_class);
    assert (original.release_ring_idx == mutant.release_ring_idx);
    assert (original.port_down == mutant.port_down);
    assert (original.sync_due == mutant.sync_due);
    assert (original.commands_ok == mutant.commands_ok);
    assert (original.alloc_seq == mutant.alloc_seq);
    assert (original.retry_due == mutant.retry_due);
    assert (original.replay_active == mutant.replay_active);
    assert (original.replay_valid == mutant.replay_valid);
    assert (original.replay_seq == mutant.replay_seq);
    assert (original.replay_body == mutant.replay_body);
    assert (original.replay_is_data == mutant.replay_is_data);
    assert (original.replay_class == mutant.replay_class);
    assert (original.replay_start == mutant.replay_start);
    assert (original.replay_beats == mutant.replay_beats);
    assert (original.bad_ack == mutant.bad_ack);
    assert (original.timeout == mutant.timeout);
    assert (original.protocol_error == mutant.protocol_error);
    assert (original.replay_running == mutant.replay_running);
  end

endmodule
