// -----------------------------------------------------------------------------
// ring_order_tests.svh : ring master with several frames in flight
// -----------------------------------------------------------------------------

  // One frame, not retried
  task automatic ring_once(logic [43:0] frame, output logic [43:0] returned);
    int waited;

    wait_ring_ready();
    arrivals.delete();
    ring_in_valid = 1'b1;
    ring_in_data  = frame;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    waited = 0;
    while (arrivals.size() == 0) begin
      @(negedge ring_clk);
      waited++;
      if (waited > RING_LATENCY + 8) abort("ring frame did not return");
    end
    returned = arrivals[0].frame;
    arrivals.delete();
  endtask

  // ===========================================================================
  // Ring master with frames in flight
  // ===========================================================================
  // Each frame is first sent no earlier than its start cycle and sent again
  // its delay in ring cycles after it comes back refused. Refused frames that
  // are back go first, oldest first, and no new frame goes to a station that
  // has one waiting. Every read of a status register must be answered by
  // pass 2k + 2, where k is the number of earlier status reads to the same
  // station not yet seen answered when it is first sent, a read of an unused
  // address on pass 2, and every other frame on pass 1. Reads of status and
  // unused addresses are refused on pass 1, and a station answers its status
  // reads in the order first sent.
  typedef struct {
    logic        write;
    int          station;
    int          address;
    logic [31:0] data;
    int          start;
    int          delay;
  } flight_t;

  function automatic bit ring_status_address(int station, int address);
    return address >= 2 && address <= (station == 0 ? 8 : 7);
  endfunction

  function automatic bit ring_unused_address(int station, int address);
    return address > (station == 0 ? 8 : 7);
  endfunction

  task automatic ring_flights(string where, flight_t flights [$], output int worst_margin);
    int          passes [$];
    int          bound [$];
    longint      back_at [$];
    bit          waiting [$];
    bit          answered [$];
    int          first_order [$];
    int          sends;
    bit          status_read;
    int          in_flight [$];
    longint      sent_at [$];
    int          remaining;
    int          chosen;
    int          earlier;
    longint      origin;
    arrival_t    arrival;
    logic [43:0] frame;
    logic [31:0] wanted;
    bit          known;
    logic [31:0] scratch_model [16];
    bit          scratch_written [16];
    logic [31:0] scratch_seen [$];
    bit          scratch_known [$];

    foreach (flights[i]) begin
      passes.push_back(0);
      bound.push_back(0);
      back_at.push_back(0);
      waiting.push_back(0);
      answered.push_back(0);
      first_order.push_back(0);
      scratch_seen.push_back('0);
      scratch_known.push_back(0);
    end
    foreach (scratch_written[s]) scratch_written[s] = 0;
    worst_margin = 1000;
    sends        = 0;
    remaining    = flights.size();
    wait_ring_ready();
    #0.5;
    arrivals.delete();
    origin = ring_cycle;

    while (remaining > 0) begin
      if (ring_cycle - origin > 20000) abort($sformatf("%s: %0d frames never answered", where, remaining));

      // Returns, in send order
      while (arrivals.size() > 0) begin
        arrival = arrivals.pop_front();
        chosen  = in_flight.pop_front();
        void'(sent_at.pop_front());
        if (arrival.frame[43] !== flights[chosen].write || arrival.frame[41:38] !== 4'(flights[chosen].station) ||
            arrival.frame[37:32] !== 6'(flights[chosen].address)) begin
          abort($sformatf("%s: frame %0d returned as %011h", where, chosen, arrival.frame));
        end
        if (arrival.frame[42] !== 1'b1) begin
          if (passes[chosen] >= bound[chosen]) begin
            abort($sformatf("%s: station %0d address %02h refused on pass %0d, bound %0d", where,
                            flights[chosen].station, flights[chosen].address, passes[chosen], bound[chosen]));
          end
          waiting[chosen] = 1;
          back_at[chosen] = ring_cycle + flights[chosen].delay;
          continue;
        end

        // First receipt and order
        status_read = !flights[chosen].write && ring_status_address(flights[chosen].station, flights[chosen].address);
        if (passes[chosen] == 1 && !flights[chosen].write &&
            (status_read || ring_unused_address(flights[chosen].station, flights[chosen].address))) begin
          fail($sformatf("%s: station %0d address %02h acknowledged when first received", where,
                         flights[chosen].station, flights[chosen].address));
        end
        if (status_read) begin
          foreach (flights[j]) begin
            if (!answered[j] && j != chosen && passes[j] > 0 && first_order[j] < first_order[chosen] &&
                flights[j].station == flights[chosen].station && !flights[j].write &&
                ring_status_address(flights[j].station, flights[j].address)) begin
              fail($sformatf("%s: station %0d address %02h answered before the earlier read of %02h", where,
                             flights[chosen].station, flights[chosen].address, flights[j].address));
            end
          end
        end

        answered[chosen] = 1;
        remaining--;
        if (flights[chosen].write) begin
          known  = 1;
          wanted = flights[chosen].data;
        end else if (flights[chosen].address == 1) begin
          known  = scratch_known[chosen];
          wanted = scratch_seen[chosen];
        end else begin
          ring_expected(flights[chosen].station, flights[chosen].address, wanted, known);
        end
        if (known && arrival.frame[31:0] !== wanted) begin
          fail($sformatf("%s: station %0d address %02h reads %08h, expected %08h", where, flights[chosen].station,
                         flights[chosen].address, arrival.frame[31:0], wanted));
        end
        if (passes[chosen] > bound[chosen]) begin
          fail($sformatf("%s: station %0d address %02h answered on pass %0d, bound %0d", where,
                         flights[chosen].station, flights[chosen].address, passes[chosen], bound[chosen]));
        end
        if (bound[chosen] - passes[chosen] < worst_margin) worst_margin = bound[chosen] - passes[chosen];
      end

      // Oldest refused frame that is back and due, else the first new frame
      // whose station has no refused frame waiting
      chosen = -1;
      foreach (flights[i]) begin
        if (chosen < 0 && waiting[i] && ring_cycle >= back_at[i]) begin
          earlier = 0;
          for (int j = 0; j < i; j++) if (waiting[j] && flights[j].station == flights[i].station) earlier = 1;
          if (!earlier) chosen = i;
        end
      end
      if (chosen < 0) begin
        foreach (flights[i]) begin
          if (chosen < 0 && passes[i] == 0 && ring_cycle - origin >= flights[i].start) begin
            earlier = 0;
            foreach (flights[j]) if (waiting[j] && flights[j].station == flights[i].station) earlier = 1;
            for (int j = 0; j < i; j++) if (passes[j] == 0 && flights[j].station == flights[i].station) earlier = 1;
            if (!earlier) chosen = i;
          end
        end
      end

      if (chosen >= 0) begin
        if (passes[chosen] == 0) begin
          earlier = 0;
          for (int j = 0; j < chosen; j++) begin
            if (!answered[j] && flights[j].station == flights[chosen].station && !flights[j].write &&
                ring_status_address(flights[j].station, flights[j].address)) earlier++;
          end
          if (!flights[chosen].write && ring_status_address(flights[chosen].station, flights[chosen].address)) begin
            bound[chosen] = 2 * earlier + 2;
          end else if (!flights[chosen].write && ring_unused_address(flights[chosen].station, flights[chosen].address)) begin
            bound[chosen] = 2;
          end else begin
            bound[chosen] = 1;
          end
          first_order[chosen] = sends;
          sends++;
          if (flights[chosen].write && flights[chosen].address == 1) begin
            scratch_model[flights[chosen].station]   = flights[chosen].data;
            scratch_written[flights[chosen].station] = 1;
          end
          scratch_seen[chosen]  = scratch_model[flights[chosen].station];
          scratch_known[chosen] = scratch_written[flights[chosen].station];
        end
        passes[chosen]++;
        waiting[chosen] = 0;
        frame = {flights[chosen].write, 1'b0, 4'(flights[chosen].station), 6'(flights[chosen].address), flights[chosen].data};
        ring_in_valid = 1'b1;
        ring_in_data  = frame;
        in_flight.push_back(chosen);
        sent_at.push_back(ring_cycle);
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data  = {$urandom, $urandom};
      end
      @(negedge ring_clk);
      #0.5;
    end
    ring_in_valid = 1'b0;

    foreach (flights[i]) begin
      $display("%s: station %0d address %02h at %0d answered on pass %0d of %0d", where, flights[i].station,
               flights[i].address, flights[i].start, passes[i], bound[i]);
    end
  endtask

  // BYTES and DROP_CREDIT of station 0 sent 12 ring cycles apart, each sent
  // again in the cycle in which it comes back, then the same with a status
  // read and an unused address, two reads of one register, and a lane
  // Stations are given as at the cluster, and a bench of one lane maps them
  // all to its own
  function automatic flight_t flight(int station, int address, int start, int delay);
    return '{write: 1'b0, station: ring_order_station(station), address: address, data: 32'($urandom), start: start,
             delay: delay};
  endfunction

  task automatic run_ring_pair();
    flight_t flights [$];
    int      margin;

    ring_order_setup();
    flights = '{flight(0, 3, 0, 0), flight(0, 4, 12, 0)};
    ring_flights("report pair", flights, margin);
    for (int gap = 1; gap < 19; gap++) begin
      flights = '{flight(0, 2 + gap % 7, 0, 0), flight(0, 2 + (gap + 3) % 7, gap, 0)};
      ring_flights($sformatf("pair %0d apart", gap), flights, margin);
    end
    flights = '{flight(0, 5, 0, 0), flight(0, 6'h2A, 9, 0)};
    ring_flights("status and unused", flights, margin);
    flights = '{flight(0, 6'h2A, 0, 0), flight(0, 5, 9, 0)};
    ring_flights("unused and status", flights, margin);
    flights = '{flight(0, 3, 0, 0), flight(0, 3, 7, 0), flight(0, 3, 14, 0)};
    ring_flights("same register", flights, margin);
    flights = '{flight(4, 3, 0, 0), flight(4, 6, 12, 0)};
    ring_flights("lane pair", flights, margin);
    flights = '{flight(8, 7, 0, 0), flight(8, 7, 6, 0), flight(8, 2, 11, 0), flight(8, 6'h3F, 13, 0)};
    ring_flights("lane mix", flights, margin);
    check_status("ring pair");
  endtask

  // Random frames to a few stations, with reads of one register in flight
  // together and random delays before a refused frame goes again
  task automatic run_ring_random();
    localparam int ROUNDS = 6;
    localparam int FRAMES = 40;

    flight_t flights [$];
    flight_t one;
    int      stations [3];
    int      start;
    int      margin;
    int      worst;

    ring_order_setup();
    worst = 1000;
    for (int round = 0; round < ROUNDS; round++) begin
      stations = '{0, $urandom_range(8, 1), $urandom_range(8, 1)};
      flights.delete();
      start = 0;
      for (int i = 0; i < FRAMES; i++) begin
        start += $urandom_range(3, 0);
        one = flight(stations[$urandom_range(2, 0)], 0, start, $urandom_range(round < 3 ? 2 : 39, 0));
        case ($urandom_range(9, 0))
          0:       one.address = $urandom_range(1, 0);
          1:       one.address = $urandom_range(63, 9);
          2: begin
            one.write   = 1'b1;
            one.address = $urandom_range(1, 0) == 0 ? 1 : $urandom_range(63, 9);
          end
          3, 4:    one.address = 3;
          default: one.address = $urandom_range(one.station == 0 ? 8 : 7, 2);
        endcase
        flights.push_back(one);
      end
      ring_flights($sformatf("random round %0d", round), flights, margin);
      if (margin < worst) worst = margin;
    end
    $display("random rounds: least margin to the bound %0d passes", worst);
    check_status("ring random");
  endtask

  // Bursts that fill a station's record of refused frames: reads of unused
  // addresses ahead of a few status reads, so that the oldest status read
  // sits deep in the record, at every station in turn
  task automatic run_ring_deep();
    localparam int LEADS [2] = '{16, 3};

    flight_t flights [$];
    flight_t one;
    int      margin;

    ring_order_setup();
    for (int station = 0; station < 9; station++) begin
      foreach (LEADS[l]) begin
        flights.delete();
        for (int i = 0; i < LEADS[l]; i++) flights.push_back(flight(station, $urandom_range(63, 9), i, $urandom_range(2, 0)));
        for (int i = 0; i < (l == 0 ? 3 : 6); i++) begin
          one = flight(station, 0, LEADS[l] + i, $urandom_range(2, 0));
          one.address = $urandom_range(one.station == 0 ? 8 : 7, 2);
          flights.push_back(one);
        end
        ring_flights($sformatf("deep station %0d lead %0d", station, LEADS[l]), flights, margin);
      end
    end
    check_status("ring deep");
  endtask

  // Reads of unused addresses ahead of two status reads, with the first
  // refused frame held back until every frame is back, so that no entry of
  // the record moves before all of them are back. The status reads were
  // fetched in flight, so the first is answered on pass 2.
  task automatic run_ring_held();
    localparam int LEAD = 16;
    localparam int HOLD = 24;

    flight_t flights [$];
    flight_t one;
    int      margin;

    ring_order_setup();
    for (int station = 0; station < 9; station++) begin
      flights.delete();
      for (int i = 0; i < LEAD; i++) flights.push_back(flight(station, $urandom_range(63, 9), i, 0));
      flights[0].delay = HOLD;
      for (int i = 0; i < 2; i++) begin
        one = flight(station, 0, LEAD + i, 0);
        one.address = $urandom_range(one.station == 0 ? 8 : 7, 2);
        flights.push_back(one);
      end
      ring_flights($sformatf("held station %0d", station), flights, margin);
    end
    check_status("ring held");
  endtask

  // Nineteen status reads to one station back to back, as many as its record
  // holds, each sent again as soon as it comes back
  task automatic run_ring_full();
    localparam int STATIONS [3] = '{0, 4, 8};

    flight_t flights [$];
    flight_t one;
    int      margin;

    ring_order_setup();
    foreach (STATIONS[s]) begin
      flights.delete();
      for (int i = 0; i < 19; i++) begin
        one = flight(STATIONS[s], 0, i, 0);
        one.address = $urandom_range(one.station == 0 ? 8 : 7, 2);
        flights.push_back(one);
      end
      ring_flights($sformatf("full record station %0d", STATIONS[s]), flights, margin);
    end
    check_status("ring full");
  endtask
