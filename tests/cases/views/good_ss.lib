library (lps_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("5.76000, 11.52000");
  }

  cell ("lps") {
    is_macro_cell : true;
    pin("clk_core") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) { values("250.0"); }
        cell_fall(scalar) { values("250.0"); }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) { values("290.0"); }
        cell_fall(scalar) { values("290.0"); }
      }
    }
    pin("VDD") {
      direction : input;
    }
    pin("VSS") {
      direction : input;
    }
    pin("scan_en") {
      direction : input;
    }
    pin("seed_ready") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("150.0"); }
        fall_constraint(scalar) { values("150.0"); }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("20.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    pin("rst_n") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("150.0"); }
        fall_constraint(scalar) { values("150.0"); }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("20.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    pin("dec_valid") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("150.0"); }
        fall_constraint(scalar) { values("150.0"); }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("21.0"); }
        fall_constraint(scalar) { values("21.0"); }
      }
    }
    pin("dec_first") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("150.0"); }
        fall_constraint(scalar) { values("150.0"); }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("20.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    pin("dec_data[0]") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("150.0"); }
        fall_constraint(scalar) { values("150.0"); }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("20.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    pin("smp_data[0]") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("150.0"); }
        fall_constraint(scalar) { values("150.0"); }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("20.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    pin("smp_valid") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("150.0"); }
        fall_constraint(scalar) { values("150.0"); }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("20.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    pin("smp_first") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("150.0"); }
        fall_constraint(scalar) { values("150.0"); }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("20.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    pin("smp_frame[0]") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("150.0"); }
        fall_constraint(scalar) { values("150.0"); }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("20.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    pin("scan_in[0]") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("150.0"); }
        fall_constraint(scalar) { values("150.0"); }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("20.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    pin("seed_valid") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("5.76000, 11.52000");
          values("500.0, 520.0");
        }
        cell_fall(template_1) {
          index_1("5.76000, 11.52000");
          values("500.0, 520.0");
        }
      }
    }
    pin("seed_first") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("5.76000, 11.52000");
          values("500.0, 520.0");
        }
        cell_fall(template_1) {
          index_1("5.76000, 11.52000");
          values("500.0, 520.0");
        }
      }
    }
    pin("seed_data[0]") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("5.76000, 11.52000");
          values("500.0, 520.0");
        }
        cell_fall(template_1) {
          index_1("5.76000, 11.52000");
          values("500.0, 520.0");
        }
      }
    }
    pin("dec_error") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("5.76000, 11.52000");
          values("500.0, 520.0");
        }
        cell_fall(template_1) {
          index_1("5.76000, 11.52000");
          values("500.0, 520.0");
        }
      }
    }
    pin("dec_ready") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("5.76000, 11.52000");
          values("500.0, 520.0");
        }
        cell_fall(template_1) {
          index_1("5.76000, 11.52000");
          values("500.0, 520.0");
        }
      }
    }
    pin("smp_ready") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("5.76000, 11.52000");
          values("500.0, 520.0");
        }
        cell_fall(template_1) {
          index_1("5.76000, 11.52000");
          values("500.0, 520.0");
        }
      }
    }
    pin("scan_out[0]") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("5.76000, 11.52000");
          values("500.0, 520.0");
        }
        cell_fall(template_1) {
          index_1("5.76000, 11.52000");
          values("500.0, 520.0");
        }
      }
    }
  }
}
