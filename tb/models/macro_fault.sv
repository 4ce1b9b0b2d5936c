package macro_fault;

  string target = "";
  int row = 0;
  int bit_index = 0;
  bit stuck_value = 1;

  function automatic bit selects(string instance_name);
    int width;

    width = target.len();
    if (width == 0) begin
      return 0;
    end
    for (int start = 0; start + width <= instance_name.len(); start++) begin
      if (instance_name.substr(start, start + width - 1) == target) begin
        return 1;
      end
    end
    return 0;
  endfunction

endpackage

package macro_access;

  localparam int PLACES = 64;

  int enrolled = 0;
  string names [PLACES];
  int reads [PLACES];
  int writes [PLACES];

  // enabled edges of each model
  function automatic int enroll(string instance_name);
    int number;

    number = enrolled;
    if (number < PLACES) begin
      names[number] = instance_name;
      reads[number] = 0;
      writes[number] = 0;
    end
    enrolled = number + 1;
    return number;
  endfunction

  function automatic void record(int number, bit write);
    if (number >= PLACES) begin
      return;
    end
    if (write) begin
      writes[number] = writes[number] + 1;
    end
    else begin
      reads[number] = reads[number] + 1;
    end
  endfunction

endpackage
