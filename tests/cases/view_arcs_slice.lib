/* Two inputs of a slice view, cut down for the view check's cases */
library (view_arcs_case) {
  time_unit : "1ps";
  lu_table_template (template_2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0, 80");
    index_2 ("0, 80");
  }
  cell (export_slice) {
    pin("core_clk") {
      direction : input;
      clock : true;
    }
    pin("se_exp0_valid") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_2) {
 values("160.52,158.71",\
 "162.04,160.23");
        }
        fall_constraint(template_2) {
 values("157.26,155.7",\
 "158.78,157.22");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_2) {
 values("59.21,61.22",\
 "57.85,59.85");
        }
        fall_constraint(template_2) {
 values("62.96,64.68",\
 "61.6,63.32");
        }
      }
    }
    pin("se_exp0_data[0]") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_2) {
 values("138.55,136.9",\
 "140.1,138.4");
        }
        fall_constraint(template_2) {
 values("138.15,136.2",\
 "139.6,137.7");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_2) {
 values("-66.01,-64.2",\
 "-67.4,-65.6");
        }
        fall_constraint(template_2) {
 values("-63.5,-61.9",\
 "-64.9,-63.3");
        }
      }
    }
  }
}
