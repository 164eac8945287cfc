package crossing_paths;

  // The request toggle and the fabric reset level reach the core's
  // synchronizers through paths bounded only by a maximum delay, so the
  // bench sets each path's delay for every command.
  int request_ps = 0;
  int fabric_reset_ps = 0;

  function automatic int input_delay(input string instance_name);
    int length;
    length = instance_name.len();
    if (length >= 14 && instance_name.substr(length - 14, length - 1) == "u_request_sync") begin
      return request_ps;
    end
    if (length >= 19 && instance_name.substr(length - 19, length - 1) == "u_fabric_reset_sync") begin
      return fabric_reset_ps;
    end
    return 0;
  endfunction

endpackage
