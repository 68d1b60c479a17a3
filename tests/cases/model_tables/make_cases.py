#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cases.py: writes the model-joining script's test models
# ----------------------------------------------------------------------------
# block_5.lib and block_80.lib are one small block model written at two
# input transitions: a hold check and a combinational arc differ.
# clock_arc_80.lib is block_80.lib with a slower arc from the clock to an
# output, which is joined at its largest values. The two bad models differ
# from block_80.lib where the input transition must not change anything:
# the clock's tree path and an input's capacitance. The values are made up;
# only their layout follows the flow's timing models.

def model(hold_rise, arc_row, clock_row="60.0,65.0,72.0", cap="0.5990", tree="0.00000"):
    return f'''library (m) {{
  delay_model                    : table_lookup;
  time_unit                      : "1ps";
  capacitive_load_unit (1,fF);

  lu_table_template(template_1) {{
    variable_1 : total_output_net_capacitance;
    index_1("0.72000,  1.44000,  2.88000");
  }}

  cell ("m") {{
    pin("clk") {{
      direction : input;
      clock : true;
      capacitance : 0.4611;
      timing() {{
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {{
          values("{tree}");
        }}
      }}
    }}
    pin("a") {{
      direction : input;
      capacitance : {cap};
    }}
    pin("b") {{
      direction : input;
      capacitance : 0.5491;
      timing() {{
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {{
          values("{hold_rise}");
        }}
        fall_constraint(scalar) {{
          values("14.0");
        }}
      }}
    }}
    pin("y") {{
      direction : output;
      capacitance : 0.0000;
      timing() {{
        related_pin : "a";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise(template_1) {{
          index_1("0.72000,  1.44000,  2.88000");
          values("{arc_row}");
        }}
      }}
    }}
    pin("q") {{
      direction : output;
      capacitance : 0.0000;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {{
          index_1("0.72000,  1.44000,  2.88000");
          values("{clock_row}");
        }}
      }}
    }}
  }}
}}
'''


CASES = {
    "block_5.lib": model("-3.0", "14.6,18.4,25.8"),
    "block_80.lib": model("-6.9", "26.6,31.2,38.8"),
    "clock_arc_80.lib": model("-6.9", "26.6,31.2,38.8", clock_row="61.0,64.0,73.0"),
    "clock_tree_80.lib": model("-6.9", "26.6,31.2,38.8", tree="3.00000"),
    "capacitance_80.lib": model("-6.9", "26.6,31.2,38.8", cap="0.6100"),
}

if __name__ == "__main__":
    for name, text in CASES.items():
        with open(name, "w") as handle:
            handle.write(f"/* written by make_cases.py */\n{text}")
