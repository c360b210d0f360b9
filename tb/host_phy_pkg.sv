// ----------------------------------------------------------------------
// host_phy_pkg.sv
// Host PHY write-burst source for one partition
// ----------------------------------------------------------------------

package host_phy_pkg;

  import ref_model::*;

  typedef enum int {
    HOST_IDLE,
    HOST_OBEY,
    HOST_IGNORE
  } host_mode_t;

  typedef struct packed {
    logic       send;
    logic [3:0] error_lanes;
  } host_action_t;

  class host_phy;

    int unsigned  index;
    host_mode_t   mode;
    int unsigned  send_percent;
    int unsigned  error_percent;
    int unsigned  budget;
    int unsigned  serial;
    int unsigned  sent;
    host_action_t script [$];

    function new(input int unsigned partition);
      index = partition;
      mode = HOST_IDLE;
      send_percent = 100;
      error_percent = 0;
      budget = 0;
      serial = 0;
      sent = 0;
    endfunction

    function void start(input host_mode_t new_mode, input int unsigned bursts,
                        input int unsigned percent = 100, input int unsigned errors = 0);
      mode = new_mode;
      budget = bursts;
      send_percent = percent;
      error_percent = errors;
    endfunction

    function void add(input bit send, input logic [3:0] error_lanes = 4'b0000);
      script.push_back({send, error_lanes});
    endfunction

    function bit busy();
      return (script.size() > 0) || (mode != HOST_IDLE && budget > 0);
    endfunction

    function burst_t make_burst(input logic [3:0] error_lanes);
      burst_t burst;
      int     position;
      burst.valid = 1;
      burst.serial = serial;
      for (int w = 0; w < 8; w++)
        burst.data[32*w +: 32] = $urandom;
      burst.crc = burst_crc(burst.data);
      for (int l = 0; l < LANES; l++) begin
        if (error_lanes[l]) begin
          position = $urandom_range(71, 0);
          if (position < 64)
            burst.data[64*l + position] = !burst.data[64*l + position];
          else
            burst.crc[8*l + position - 64] = !burst.crc[8*l + position - 64];
        end
      end
      serial++;
      sent++;
      return burst;
    endfunction

    function burst_t idle_slot();
      burst_t burst;
      burst.valid = 0;
      burst.serial = 0;
      for (int w = 0; w < 8; w++)
        burst.data[32*w +: 32] = $urandom;
      burst.crc = $urandom;
      return burst;
    endfunction

    // Decide one slot. throttle_seen is the throttle that the host
    // samples HOST_RESPONSE + 1 edges earlier.
    function burst_t next_slot(input bit throttle_seen);
      host_action_t action;
      logic [3:0]   lanes;
      if (script.size() > 0) begin
        action = script.pop_front();
        if (action.send)
          return make_burst(action.error_lanes);
        return idle_slot();
      end
      if (mode == HOST_IDLE || budget == 0)
        return idle_slot();
      if (mode == HOST_OBEY && throttle_seen)
        return idle_slot();
      if ($urandom_range(99, 0) >= send_percent)
        return idle_slot();
      budget--;
      lanes = 4'b0000;
      if ($urandom_range(99, 0) < error_percent)
        while (lanes == 4'b0000)
          lanes = 4'($urandom);
      return make_burst(lanes);
    endfunction

  endclass

endpackage
