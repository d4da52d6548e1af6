/* ==============================================================================
   spree_oc_case_TT.lib
   Base of the view comparison cases, hand-written
   ============================================================================== */

/* generated-by: router 1.0 source=0123456789ab */
library (spree_oc_case_TT) {
  comment : "";
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_voltage : 0.70;
  voltage_map("VDD", 0.70);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40,240");
    index_2("0,40,240");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,240");
    index_2("0.5,5.76,23.04");
  }
  lu_table_template(template_3) {
    variable_1 : total_output_net_capacitance;
    index_1("0.5,5.76,23.04");
  }
  type ("a") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("spree_oc_case") {
    area : 93.312;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      capacitance : 0.74;
      clock : true;
    }
    pin("y") {
      direction : output;
      capacitance : 0.1907;
      max_capacitance : 23.04;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
 values("120.4,128.75,142.5",\
 "128.75,142.5,201.25",\
 "142.5,201.25,280.5");
        }
        rise_transition(template_3) {
 values("10.5,18.25,41.5");
        }
        cell_fall(template_2) {
 values("120.4,128.75,142.5",\
 "128.75,142.5,201.25",\
 "142.5,201.25,280.5");
        }
        fall_transition(template_3) {
 values("9.75,17.5,40.25");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("128.75,142.5,201.25",\
 "142.5,201.25,280.5",\
 "201.25,280.5,280.5");
        }
        rise_transition(template_3) {
 values("10.5,18.25,41.5");
        }
        cell_fall(template_2) {
 values("128.75,142.5,201.25",\
 "142.5,201.25,280.5",\
 "201.25,280.5,280.5");
        }
        fall_transition(template_3) {
 values("9.75,17.5,40.25");
        }
      }
      timing() {
        related_pin : "a[1]";
        timing_type : combinational;
        timing_sense : negative_unate;
        cell_rise(template_2) {
 values("120.4,128.75,142.5",\
 "128.75,142.5,201.25",\
 "142.5,201.25,280.5");
        }
        cell_fall(template_2) {
 values("120.4,128.75,142.5",\
 "128.75,142.5,201.25",\
 "142.5,201.25,280.5");
        }
      }
    }
    bus("a") {
      bus_type : a;
      direction : input;
      capacitance : 0.0000;
    pin("a[0]") {
      direction : input;
      capacitance : 0.6237;
      max_transition : 240;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("12.5,14.25,20.5",\
 "10.25,12.5,18.75",\
 "6.5,8.25,14.5");
        }
        fall_constraint(template_1) {
 values("11.5,13.25,19.5",\
 "9.25,11.5,17.75",\
 "5.5,7.25,13.5");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("-4.5,-5.25,-8.5",\
 "-3.25,-4.5,-7.75",\
 "-1.5,-2.25,-5.5");
        }
        fall_constraint(template_1) {
 values("-3.5,-4.25,-7.5",\
 "-2.25,-3.5,-6.75",\
 "-0.5,-1.25,-4.5");
        }
      }
    }
    pin("a[1]") {
      direction : input;
      capacitance : 0.7202;
      max_transition : 240;
    }
    }
  }
}
