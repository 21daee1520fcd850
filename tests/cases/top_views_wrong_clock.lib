/* ----------------------------------------------------------------------
 * top_views_wrong_clock.lib
 * cpl_valid[0] setup and hold on noc_clk, not mc_clk
 * ---------------------------------------------------------------------- */
/* Estimate: arcs through fakeregfile_64x64, fakeram7_128x64 rest on their typical-only timing views. */
library (mcs_top_ss) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,317.812");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,317.812");
  }
  lu_table_template(template_3) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,317.812");
    index_2("0,5,10,20,40,80,160,319.251");
  }
  lu_table_template(template_4) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,318.079");
    index_2("0,5,10,20,40,80,160,319.251");
  }
  lu_table_template(template_5) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,318.079");
  }
  lu_table_template(template_6) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,318.079");
  }
  lu_table_template(template_1040) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,317.812");
    index_2("0.6505,5.76,46.08,92.16");
  }
  lu_table_template(template_1041) {
    variable_1 : total_output_net_capacitance;
    index_1("0.6505,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_1042) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,317.812");
    index_2("0.6505,5.76,23.04,46.08,92.16");
  }
  lu_table_template(template_1043) {
    variable_1 : total_output_net_capacitance;
    index_1("0.6505,1.44,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_2283) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,317.812");
    index_2("0,5,10,20,40,80,160,319.051");
  }
  lu_table_template(template_2284) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,317.812");
    index_2("0,5,10,20,40,80,160,318.96");
  }
  lu_table_template(template_2610) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,318.079");
    index_2("0,5,10,20,40,80,160,319.856");
  }
  lu_table_template(template_3074) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,318.079");
    index_2("0.1606,2.88,23.04,46.08,92.16");
  }
  lu_table_template(template_3075) {
    variable_1 : total_output_net_capacitance;
    index_1("0.1606,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_3076) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,318.079");
    index_2("0.1606,2.88,5.76,23.04,46.08,92.16");
  }
  lu_table_template(template_3077) {
    variable_1 : total_output_net_capacitance;
    index_1("0.1606,1.44,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_3078) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,318.079");
    index_2("0.1606,5.76,46.08,92.16");
  }
  lu_table_template(template_3079) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,318.079");
    index_2("0.1606,2.88,11.52,46.08,92.16");
  }
  type ("cmd_col_valid") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  type ("cpl_valid") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("desc_ready") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  type ("desc_valid") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  cell ("mcs_top") {
    area : 72719.130;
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
    pin("mc_clk") {
      direction : input;
      clock : true;
      capacitance : 3.6391;
      rise_capacitance : 3.636386;
      rise_capacitance_range (3.104216, 3.636386);
      fall_capacitance : 3.639096;
      fall_capacitance_range (3.069186, 3.639096);
      max_transition : 317.81210;
      timing() {
        related_pin : "mc_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("147.76,147.87,147.94,147.9,147.27,145.98,143.23,137.77");
        }
        fall_constraint(template_1) {
 values("156.62,156.82,157.03,157.59,159.15,161.78,166.29,174.36");
        }
      }
      timing() {
        related_pin : "mc_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("1051.84265");
        }
        fall_constraint(scalar) {
          values("1051.84265");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("364.7,366.25,367.74,370.43,374.79,380.59,388.16,397.37");
        }
        cell_fall(template_2) {
 values("371.97,373.56,375.11,378.07,383.44,391.07,402.14,417.98");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("437.5,439.04,440.52,443.18,447.51,453.32,460.94,470.23");
        }
        cell_fall(template_2) {
 values("456.46,458.04,459.6,462.57,468,475.76,486.9,502.93");
        }
      }
    }
    pin("mc_rst_n") {
      direction : input;
      capacitance : 1.9485;
      rise_capacitance : 1.947866;
      rise_capacitance_range (1.669384, 1.947866);
      fall_capacitance : 1.948537;
      fall_capacitance_range (1.654263, 1.948537);
      max_transition : 319.25092;
      timing() {
        related_pin : "mc_clk";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("-88.83,-87.17,-85.55,-82.67,-78.08,-72.06,-64.33,-55.06",\
 "-90.29,-88.64,-87.01,-84.13,-79.54,-73.53,-65.79,-56.53",\
 "-91.71,-90.06,-88.43,-85.55,-80.96,-74.95,-67.21,-57.95",\
 "-94.27,-92.62,-90.99,-88.11,-83.52,-77.51,-69.77,-60.51",\
 "-98.41,-96.76,-95.13,-92.25,-87.66,-81.65,-73.91,-64.65",\
 "-103.93,-102.27,-100.64,-97.77,-93.18,-87.16,-79.43,-70.16",\
 "-111.12,-109.47,-107.84,-104.96,-100.37,-94.36,-86.62,-77.36",\
 "-119.88,-118.23,-116.6,-113.72,-109.13,-103.12,-95.38,-86.12");
        }
      }
      timing() {
        related_pin : "noc_clk";
        timing_type : setup_rising;
        rise_constraint(template_4) {
 values("-6.71,-5.06,-3.43,-0.55,4.04,10.05,17.79,27.05",\
 "-8.2,-6.55,-4.92,-2.05,2.54,8.56,16.3,25.56",\
 "-9.64,-7.98,-6.35,-3.48,1.11,7.13,14.86,24.13",\
 "-12.16,-10.5,-8.87,-6,-1.41,4.61,12.34,21.61",\
 "-16.29,-14.64,-13.01,-10.14,-5.55,0.47,8.21,17.47",\
 "-21.75,-20.1,-18.47,-15.59,-11,-4.99,2.75,12.01",\
 "-28.88,-27.22,-25.59,-22.72,-18.13,-12.11,-4.38,4.89",\
 "-37.58,-35.92,-34.3,-31.42,-26.83,-20.81,-13.08,-3.81");
        }
      }
    }
    pin("noc_clk") {
      direction : input;
      clock : true;
      capacitance : 3.6490;
      rise_capacitance : 3.646268;
      rise_capacitance_range (3.114098, 3.646268);
      fall_capacitance : 3.648978;
      fall_capacitance_range (3.079068, 3.648978);
      max_transition : 318.07877;
      timing() {
        related_pin : "noc_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_5) {
 values("136.55,136.72,136.81,136.73,136.06,134.72,132.13,126.63");
        }
        fall_constraint(template_5) {
 values("121.09,121.24,121.43,122.03,123.63,126.31,130.82,138.89");
        }
      }
      timing() {
        related_pin : "noc_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("868.56531");
        }
        fall_constraint(scalar) {
          values("868.56531");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_6) {
 values("259.54,261.11,262.61,265.26,269.62,275.38,282.89,292.06");
        }
        cell_fall(template_6) {
 values("263.99,265.56,267.1,270.09,275.56,283.33,294.39,310.29");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_6) {
 values("308.87,310.45,311.94,314.57,318.89,324.64,332.17,341.35");
        }
        cell_fall(template_6) {
 values("318.25,319.82,321.36,324.34,329.8,337.55,348.63,364.6");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 3.3646;
      rise_capacitance : 3.358089;
      rise_capacitance_range (2.963539, 3.358089);
      fall_capacitance : 3.364634;
      fall_capacitance_range (2.933702, 3.364634);
      max_transition : 317.63672;
    }
    bus("cmd_col_valid") {
      bus_type : cmd_col_valid;
      direction : output;
      capacitance : 0.0000;
    pin("cmd_col_valid[0]") {
      direction : output;
      capacitance : 0.6505;
      rise_capacitance : 0.650507;
      rise_capacitance_range (0.650507, 0.650507);
      fall_capacitance : 0.650507;
      fall_capacitance_range (0.650507, 0.650507);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "mc_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1040) {
 values("590.78,603.85,694.09,796.45",\
 "596.51,609.58,699.82,802.17",\
 "600.87,613.94,704.17,806.53",\
 "606.67,619.74,709.97,812.33",\
 "614.24,627.31,717.54,819.9",\
 "623.45,636.52,726.76,829.11");
        }
        rise_transition(template_1041) {
 values("10.09,13.64,20.56,34.92,64.39,124.13,244.23,484.88");
        }
        cell_fall(template_1042) {
 values("591.57,603,633.14,671.9,749.14",\
 "597.29,608.72,638.87,677.63,754.87",\
 "601.65,613.08,643.22,681.99,759.23",\
 "607.45,618.88,649.02,687.79,765.03",\
 "615.02,626.45,656.59,695.36,772.6",\
 "624.24,635.67,665.81,704.57,781.81");
        }
        fall_transition(template_1043) {
 values("9.96,12.53,27.99,49.13,92.37,179.91,355.99");
        }
      }
      timing() {
        related_pin : "mc_clk";
        timing_type : rising_edge;
        cell_rise(template_1040) {
 values("631.04,644.1,734.34,836.7",\
 "636.73,649.79,740.03,842.39",\
 "641.06,654.12,744.35,846.71",\
 "646.86,659.92,750.15,852.51",\
 "654.48,667.54,757.77,860.13",\
 "663.75,676.81,767.05,869.41");
        }
        rise_transition(template_1041) {
 values("10.14,13.68,20.59,34.93,64.4,124.13,244.23,484.88");
        }
        cell_fall(template_1040) {
 values("631.21,642.64,711.55,788.78",\
 "636.89,648.33,717.24,794.47",\
 "641.22,652.66,721.57,798.8",\
 "647.02,658.45,727.36,804.6",\
 "654.64,666.07,734.98,812.22",\
 "663.92,675.35,744.26,821.5");
        }
        fall_transition(template_1043) {
 values("9.99,12.56,28.02,49.15,92.39,179.94,356.02");
        }
      }
    }
    }
    bus("cpl_valid") {
      bus_type : cpl_valid;
      direction : input;
      capacitance : 0.0000;
    pin("cpl_valid[1]") {
      direction : input;
      capacitance : 2.0474;
      rise_capacitance : 2.047376;
      rise_capacitance_range (1.964055, 2.047376);
      fall_capacitance : 2.046982;
      fall_capacitance_range (1.959890, 2.046982);
      max_transition : 319.05063;
      timing() {
        related_pin : "mc_clk";
        timing_type : hold_rising;
        rise_constraint(template_2283) {
 values("235.36,233.66,231.97,228.56,222.1,212.93,199.66,181.64",\
 "236.98,235.29,233.59,230.18,223.73,214.55,201.29,183.26",\
 "238.53,236.84,235.14,231.73,225.28,216.1,202.84,184.81",\
 "241.33,239.64,237.94,234.53,228.08,218.9,205.64,187.61",\
 "245.88,244.18,242.48,239.07,232.62,223.44,210.18,192.15",\
 "251.97,250.27,248.57,245.16,238.71,229.53,216.27,198.24",\
 "259.97,258.27,256.57,253.16,246.71,237.53,224.27,206.24",\
 "269.71,268.01,266.31,262.91,256.45,247.27,234.01,215.98");
        }
        fall_constraint(template_2283) {
 values("238.29,236.68,235.06,231.76,225.1,214.97,201.46,183.89",\
 "239.92,238.3,236.68,233.38,226.73,216.59,203.08,185.51",\
 "241.47,239.85,238.23,234.93,228.28,218.14,204.64,187.07",\
 "244.27,242.65,241.03,237.73,231.08,220.94,207.43,189.86",\
 "248.81,247.2,245.58,242.28,235.62,225.48,211.98,194.41",\
 "254.9,253.28,251.66,248.36,241.71,231.57,218.07,200.5",\
 "262.9,261.28,259.66,256.36,249.71,239.57,226.07,208.5",\
 "272.64,271.03,269.41,266.11,259.45,249.31,235.81,218.24");
        }
      }
      timing() {
        related_pin : "mc_clk";
        timing_type : setup_rising;
        rise_constraint(template_2283) {
 values("-122.14,-120.23,-118.33,-114.61,-107.5,-97.32,-82.62,-62.53",\
 "-123.6,-121.69,-119.79,-116.07,-108.96,-98.79,-84.08,-64",\
 "-125.02,-123.11,-121.21,-117.49,-110.38,-100.21,-85.5,-65.41",\
 "-127.58,-125.67,-123.77,-120.05,-112.94,-102.77,-88.06,-67.97",\
 "-131.72,-129.81,-127.91,-124.19,-117.08,-106.91,-92.2,-72.11",\
 "-137.23,-135.32,-133.42,-129.7,-122.59,-112.42,-97.71,-77.62",\
 "-144.42,-142.51,-140.61,-136.89,-129.78,-119.61,-104.9,-84.81",\
 "-153.18,-151.26,-149.36,-145.64,-138.53,-128.36,-113.65,-93.57");
        }
        fall_constraint(template_2283) {
 values("-111.5,-109.69,-107.88,-104.24,-96.92,-85.6,-70.56,-50.92",\
 "-112.96,-111.16,-109.35,-105.71,-98.38,-87.07,-72.02,-52.38",\
 "-114.38,-112.57,-110.76,-107.12,-99.8,-88.49,-73.44,-53.8",\
 "-116.94,-115.13,-113.32,-109.68,-102.36,-91.05,-76,-56.36",\
 "-121.08,-119.27,-117.46,-113.82,-106.5,-95.19,-80.14,-60.5",\
 "-126.59,-124.78,-122.97,-119.33,-112.01,-100.7,-85.65,-66.01",\
 "-133.78,-131.97,-130.16,-126.52,-119.2,-107.89,-92.84,-73.2",\
 "-142.54,-140.73,-138.92,-135.28,-127.95,-116.64,-101.6,-81.96");
        }
      }
    }
    pin("cpl_valid[0]") {
      direction : input;
      capacitance : 2.2892;
      rise_capacitance : 2.289205;
      rise_capacitance_range (2.149531, 2.289205);
      fall_capacitance : 2.288455;
      fall_capacitance_range (2.142921, 2.288455);
      max_transition : 318.95963;
      timing() {
        related_pin : "noc_clk";
        timing_type : hold_rising;
        rise_constraint(template_2284) {
 values("225.64,223.97,222.3,218.84,211.53,198.41,179.51,153.24",\
 "227.26,225.6,223.92,220.46,213.15,200.03,181.13,154.87",\
 "228.81,227.15,225.47,222.01,214.7,201.58,182.68,156.42",\
 "231.61,229.95,228.27,224.81,217.5,204.38,185.48,159.22",\
 "236.15,234.49,232.82,229.36,222.04,208.92,190.02,163.76",\
 "242.24,240.58,238.91,235.45,228.13,215.01,196.11,169.85",\
 "250.24,248.58,246.91,243.45,236.13,223.01,204.11,177.85",\
 "259.98,258.32,256.65,253.19,245.87,232.76,213.85,187.59");
        }
        fall_constraint(template_2284) {
 values("231.61,230.09,228.54,225.2,218.1,204.42,183.72,156.17",\
 "233.23,231.71,230.16,226.82,219.73,206.05,185.34,157.79",\
 "234.78,233.26,231.71,228.37,221.28,207.6,186.89,159.34",\
 "237.58,236.06,234.51,231.17,224.08,210.4,189.69,162.14",\
 "242.13,240.6,239.05,235.71,228.62,214.94,194.23,166.69",\
 "248.21,246.69,245.14,241.8,234.71,221.03,200.32,172.77",\
 "256.21,254.69,253.14,249.8,242.71,229.03,208.32,180.77",\
 "265.96,264.43,262.88,259.54,252.45,238.77,218.06,190.52");
        }
      }
      timing() {
        related_pin : "noc_clk";
        timing_type : setup_rising;
        rise_constraint(template_2284) {
 values("-109.16,-107.33,-105.48,-101.65,-93.57,-79.09,-58.21,-29.18",\
 "-110.63,-108.79,-106.94,-103.11,-95.04,-80.55,-59.67,-30.65",\
 "-112.05,-110.21,-108.36,-104.53,-96.45,-81.97,-61.09,-32.06",\
 "-114.61,-112.77,-110.92,-107.09,-99.01,-84.53,-63.65,-34.62",\
 "-118.75,-116.91,-115.06,-111.23,-103.15,-88.67,-67.79,-38.76",\
 "-124.26,-122.42,-120.57,-116.74,-108.66,-94.18,-73.3,-44.27",\
 "-131.45,-129.61,-127.76,-123.93,-115.85,-101.37,-80.49,-51.46",\
 "-140.2,-138.36,-136.51,-132.69,-124.61,-110.13,-89.24,-60.22");
        }
        fall_constraint(template_2284) {
 values("-98.85,-97.16,-95.45,-91.75,-83.92,-68.81,-45.92,-15.46",\
 "-100.31,-98.63,-96.91,-93.22,-85.38,-70.28,-47.38,-16.92",\
 "-101.73,-100.04,-98.33,-94.63,-86.8,-71.69,-48.8,-18.34",\
 "-104.29,-102.6,-100.89,-97.19,-89.36,-74.25,-51.36,-20.9",\
 "-108.43,-106.74,-105.03,-101.33,-93.5,-78.39,-55.5,-25.04",\
 "-113.94,-112.25,-110.54,-106.84,-99.01,-83.9,-61.01,-30.55",\
 "-121.13,-119.44,-117.73,-114.03,-106.2,-91.09,-68.2,-37.74",\
 "-129.88,-128.2,-126.48,-122.79,-114.95,-99.85,-76.96,-46.49");
        }
      }
    }
    }
    bus("desc_ready") {
      bus_type : desc_ready;
      direction : output;
      capacitance : 0.0000;
    pin("desc_ready[0]") {
      direction : output;
      capacitance : 0.1606;
      rise_capacitance : 0.160602;
      rise_capacitance_range (0.160602, 0.160602);
      fall_capacitance : 0.160602;
      fall_capacitance_range (0.160602, 0.160602);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "noc_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_3074) {
 values("445.06,452.35,497.26,547.46,647.67",\
 "450.79,458.07,502.98,553.19,653.4",\
 "455.14,462.43,507.34,557.54,657.75",\
 "460.9,468.19,513.09,563.3,663.51",\
 "468.41,475.7,520.6,570.81,671.02",\
 "477.59,484.87,529.78,579.99,680.2");
        }
        rise_transition(template_3075) {
 values("9.1,14.35,20.81,34.6,63.18,121.32,238.44,473.16");
        }
        cell_fall(template_3076) {
 values("441.35,447.87,453.64,483.06,521.05,596.79",\
 "447.08,453.6,459.37,488.78,526.78,602.52",\
 "451.43,457.95,463.72,493.14,531.14,606.87",\
 "457.19,463.71,469.48,498.9,536.89,612.63",\
 "464.7,471.22,476.99,506.41,544.4,620.14",\
 "473.88,480.4,486.17,515.58,553.58,629.32");
        }
        fall_transition(template_3077) {
 values("8.95,12.79,27.42,47.54,89.08,173.18,342.44");
        }
      }
      timing() {
        related_pin : "noc_clk";
        timing_type : rising_edge;
        cell_rise(template_3078) {
 values("470.74,484.85,573.18,673.39",\
 "476.43,490.54,578.86,679.07",\
 "480.74,494.85,583.18,683.39",\
 "486.49,500.6,588.93,689.14",\
 "494.03,508.15,596.47,696.68",\
 "503.18,517.29,605.61,705.82");
        }
        rise_transition(template_3075) {
 values("9.28,14.5,20.93,34.68,63.23,121.34,238.45,473.16");
        }
        cell_fall(template_3079) {
 values("466.61,473.13,489.09,546.3,622.03",\
 "472.3,478.82,494.78,551.98,627.72",\
 "476.62,483.13,499.09,556.3,632.03",\
 "482.37,488.88,504.84,562.05,637.78",\
 "489.91,496.42,512.39,569.59,645.33",\
 "499.05,505.57,521.53,578.73,654.47");
        }
        fall_transition(template_3077) {
 values("9.08,12.9,27.49,47.58,89.13,173.22,342.48");
        }
      }
    }
    }
    bus("desc_valid") {
      bus_type : desc_valid;
      direction : input;
      capacitance : 0.0000;
    pin("desc_valid[0]") {
      direction : input;
      capacitance : 0.6815;
      rise_capacitance : 0.681497;
      rise_capacitance_range (0.537406, 0.681497);
      fall_capacitance : 0.679681;
      fall_capacitance_range (0.532729, 0.679681);
      max_transition : 319.85571;
      timing() {
        related_pin : "noc_clk";
        timing_type : hold_rising;
        rise_constraint(template_2610) {
 values("96.23,94.58,92.92,89.38,82.21,68.47,49.47,22.69",\
 "97.89,96.23,94.58,91.03,83.87,70.12,51.13,24.34",\
 "99.45,97.8,96.14,92.6,85.43,71.69,52.69,25.91",\
 "102.21,100.55,98.89,95.35,88.18,74.44,55.44,28.66",\
 "106.74,105.08,103.43,99.88,92.71,78.97,59.97,33.19",\
 "112.77,111.12,109.46,105.92,98.75,85.01,66.01,39.22",\
 "120.69,119.04,117.38,113.84,106.67,92.93,73.93,47.15",\
 "130.29,128.64,126.98,123.44,116.27,102.53,83.53,56.75");
        }
        fall_constraint(template_2610) {
 values("92.67,91.32,89.97,86.82,79.98,65.7,44.44,16.05",\
 "94.33,92.98,91.62,88.47,81.64,67.36,46.09,17.7",\
 "95.89,94.54,93.19,90.04,83.2,68.92,47.66,19.27",\
 "98.65,97.3,95.94,92.79,85.96,71.67,50.41,22.02",\
 "103.18,101.83,100.47,97.32,90.49,76.2,54.94,26.55",\
 "109.21,107.86,106.51,103.36,96.52,82.24,60.98,32.59",\
 "117.13,115.78,114.43,111.28,104.44,90.16,68.9,40.51",\
 "126.73,125.38,124.03,120.88,114.05,99.76,78.5,50.11");
        }
      }
      timing() {
        related_pin : "noc_clk";
        timing_type : setup_rising;
        rise_constraint(template_2610) {
 values("-0.39,1.42,3.23,7.16,15.07,30.26,51.37,81.31",\
 "-1.88,-0.07,1.74,5.67,13.58,28.77,49.87,79.82",\
 "-3.31,-1.5,0.31,4.24,12.15,27.34,48.44,78.39",\
 "-5.82,-4.02,-2.2,1.73,9.63,24.82,45.93,75.87",\
 "-9.96,-8.16,-6.34,-2.41,5.5,20.68,41.79,71.73",\
 "-15.43,-13.62,-11.81,-7.88,0.03,15.21,36.32,66.26",\
 "-22.57,-20.76,-18.95,-15.02,-7.11,8.08,29.19,59.13",\
 "-31.29,-29.48,-27.66,-23.73,-15.83,-0.64,20.47,50.41");
        }
        fall_constraint(template_2610) {
 values("11.32,12.81,14.31,17.79,25.35,41.07,64.74,96.47",\
 "9.83,11.32,12.82,16.3,23.85,39.58,63.24,94.97",\
 "8.4,9.89,11.38,14.86,22.42,38.14,61.81,93.54",\
 "5.89,7.37,8.87,12.35,19.91,35.63,59.3,91.03",\
 "1.75,3.24,4.73,8.21,15.77,31.49,55.16,86.89",\
 "-3.72,-2.23,-0.74,2.74,10.3,26.02,49.69,81.42",\
 "-10.86,-9.37,-7.87,-4.39,3.16,18.89,42.56,74.29",\
 "-19.57,-18.09,-16.59,-13.11,-5.55,10.17,33.84,65.57");
        }
      }
    }
    }
  }
}
