package hitmap_rule_pkg;

  // Entry layout: count in 15:12, last hit frame in 11:0.
  function automatic logic [15:0] apply(input logic [15:0] entry, input logic [11:0] frame, input logic age);
    int count;
    int last;
    int previous;

    count = int'(entry[15:12]);
    last = int'(entry[11:0]);
    previous = (int'(frame) + 4095) % 4096;

    if (age) begin
      if (last != int'(frame) && last != previous) begin
        count = 0;
      end
      return {4'(count), entry[11:0]};
    end

    if (last == previous) begin
      count = (count == 15) ? 15 : count + 1;
    end else if (last != int'(frame)) begin
      count = 1;
    end
    return {4'(count), frame};
  endfunction

endpackage
