// the fault plusargs include this inside each memory model's body, so it has no include guard

// an instance path in a form that the RTL and a flat netlist share: a flat netlist names the instance with an
// escaped identifier, such as u_part3.\u_u_erb.g_macro[1].u_sram.u_mem , with its hierarchy in the name and
// instance prefixes repeated, and a run's plusargs may come with brackets written as underscores. Backslashes and
// spaces are dropped, brackets read as underscores, and each name between dots loses its leading u_ prefixes.
function automatic string instance_key(string path);
  string key;
  bit    name_start;
  int    c;
  key = "";
  name_start = 1'b1;
  c = 0;
  while (c < path.len()) begin
    if (name_start && c + 1 < path.len() && path[c] == "u" && path[c + 1] == "_") begin
      c += 2;
    end else begin
      if (path[c] == "[" || path[c] == "]") begin
        key = {key, "_"};
        name_start = 1'b0;
      end else if (path[c] == ".") begin
        key = {key, "."};
        name_start = 1'b1;
      end else if (path[c] != "\\" && path[c] != " ") begin
        key = {key, path.substr(c, c)};
        name_start = 1'b0;
      end
      c += 1;
    end
  end
  return key;
endfunction
