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
