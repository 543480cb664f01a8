library (core_pll_tt) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;
  voltage_map (VDD_PLL, 0.7);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  lu_table_template (drive_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 10, 20, 40, 80, 160, 320");
    index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
  }
  type (ref_div_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }
  type (fb_div_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }
  cell (core_pll) {
    area : 2700;
    dont_use : true;
    interface_timing : true;
    cell_leakage_power : 0;
    pg_pin (VDD_PLL) {
      pg_type : primary_power;
      voltage_name : "VDD_PLL";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin (ref_clk) {
      direction : input;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
      clock : true;
      capacitance : 1.0;
    }
    pin (reset_n) {
      direction : input;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
      capacitance : 1.0;
    }
    bus (ref_div) {
      bus_type : ref_div_bus;
      direction : input;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
      capacitance : 1.0;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("60");
        }
        fall_constraint (scalar) {
          values ("60");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("20");
        }
        fall_constraint (scalar) {
          values ("20");
        }
      }
    }
    bus (fb_div) {
      bus_type : fb_div_bus;
      direction : input;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
      capacitance : 1.0;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("60");
        }
        fall_constraint (scalar) {
          values ("60");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("20");
        }
        fall_constraint (scalar) {
          values ("20");
        }
      }
    }
    /* the constraints create core_clk with its 45 ps source latency on this pin, where the timer
       stops every other path, so the arc from reset_n only lends the drive of BUFx4_ASAP7_75t_R */
    pin (clk_out) {
      direction : output;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
      max_capacitance : 184.32;
      timing () {
        related_pin : "reset_n";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (drive_template) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "23.7587, 27.5835, 34.109, 46.0553, 69.2477, 115.287, 207.132", \
            "25.4088, 29.4016, 35.8348, 47.7925, 71.0026, 117.017, 208.998", \
            "28.9771, 32.7854, 39.2986, 51.2578, 74.4463, 120.468, 212.361", \
            "35.6106, 39.4194, 45.9622, 57.8366, 80.9503, 126.823, 218.753", \
            "45.6689, 49.6695, 56.3117, 68.2579, 91.2404, 137.248, 229.125", \
            "59.2667, 63.6185, 70.3686, 82.6114, 105.562, 151.419, 242.973", \
            "76.7032, 81.6944, 89.2514, 101.57, 124.54, 170.265, 262.29" \
          );
        }
        rise_transition (drive_template) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "13.73, 19.8097, 31.9814, 56.8861, 107.641, 210.179, 416.109", \
            "13.708, 19.7895, 31.9735, 56.8853, 107.627, 210.18, 416.11", \
            "13.7193, 19.804, 31.981, 56.8823, 107.635, 210.18, 416.109", \
            "14.2727, 20.2122, 32.226, 57.0305, 107.709, 210.195, 416.107", \
            "16.2573, 22.0255, 33.7302, 57.846, 108.125, 210.337, 416.121", \
            "19.4808, 24.9715, 36.1585, 59.5762, 109.228, 210.831, 416.312", \
            "24.7207, 30.1813, 40.5357, 62.8287, 111.005, 212.402, 416.814" \
          );
        }
        cell_fall (drive_template) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "26.2343, 29.8807, 35.8191, 46.0612, 65.2762, 102.994, 178.149", \
            "27.8941, 31.5193, 37.4587, 47.7371, 66.9636, 104.715, 179.896", \
            "31.4725, 35.1102, 41.0524, 51.3385, 70.5737, 108.308, 183.491", \
            "38.9116, 42.5448, 48.4766, 58.6905, 77.8623, 115.406, 190.55", \
            "50.9699, 54.8296, 60.9802, 71.3553, 90.5755, 128.231, 203.381", \
            "67.451, 71.7564, 78.3801, 89.2315, 108.58, 146.122, 221.033", \
            "89.6679, 94.5543, 101.947, 113.531, 133.21, 170.792, 245.969" \
          );
        }
        fall_transition (drive_template) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "13.1674, 17.9703, 27.3401, 46.0957, 84.3017, 162.022, 318.92", \
            "13.1482, 17.9917, 27.3441, 46.0837, 84.2802, 162.058, 318.98", \
            "13.1437, 17.9674, 27.324, 46.0645, 84.2817, 162.056, 318.919", \
            "13.4871, 18.2387, 27.4985, 46.2262, 84.3651, 162.091, 318.922", \
            "15.8334, 20.3653, 29.2114, 47.3545, 84.9555, 162.327, 319.007", \
            "19.7399, 24.1562, 32.7101, 50.1849, 87.034, 163.308, 319.402", \
            "25.684, 30.1245, 38.4849, 55.0063, 90.3526, 165.97, 320.313" \
          );
        }
      }
    }
    /* lock detector on the reference clock, with the same drive */
    pin (lock) {
      direction : output;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
      max_capacitance : 184.32;
      timing () {
        related_pin : "ref_clk";
        timing_sense : non_unate;
        timing_type : rising_edge;
        cell_rise (drive_template) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "23.7587, 27.5835, 34.109, 46.0553, 69.2477, 115.287, 207.132", \
            "25.4088, 29.4016, 35.8348, 47.7925, 71.0026, 117.017, 208.998", \
            "28.9771, 32.7854, 39.2986, 51.2578, 74.4463, 120.468, 212.361", \
            "35.6106, 39.4194, 45.9622, 57.8366, 80.9503, 126.823, 218.753", \
            "45.6689, 49.6695, 56.3117, 68.2579, 91.2404, 137.248, 229.125", \
            "59.2667, 63.6185, 70.3686, 82.6114, 105.562, 151.419, 242.973", \
            "76.7032, 81.6944, 89.2514, 101.57, 124.54, 170.265, 262.29" \
          );
        }
        rise_transition (drive_template) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "13.73, 19.8097, 31.9814, 56.8861, 107.641, 210.179, 416.109", \
            "13.708, 19.7895, 31.9735, 56.8853, 107.627, 210.18, 416.11", \
            "13.7193, 19.804, 31.981, 56.8823, 107.635, 210.18, 416.109", \
            "14.2727, 20.2122, 32.226, 57.0305, 107.709, 210.195, 416.107", \
            "16.2573, 22.0255, 33.7302, 57.846, 108.125, 210.337, 416.121", \
            "19.4808, 24.9715, 36.1585, 59.5762, 109.228, 210.831, 416.312", \
            "24.7207, 30.1813, 40.5357, 62.8287, 111.005, 212.402, 416.814" \
          );
        }
        cell_fall (drive_template) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "26.2343, 29.8807, 35.8191, 46.0612, 65.2762, 102.994, 178.149", \
            "27.8941, 31.5193, 37.4587, 47.7371, 66.9636, 104.715, 179.896", \
            "31.4725, 35.1102, 41.0524, 51.3385, 70.5737, 108.308, 183.491", \
            "38.9116, 42.5448, 48.4766, 58.6905, 77.8623, 115.406, 190.55", \
            "50.9699, 54.8296, 60.9802, 71.3553, 90.5755, 128.231, 203.381", \
            "67.451, 71.7564, 78.3801, 89.2315, 108.58, 146.122, 221.033", \
            "89.6679, 94.5543, 101.947, 113.531, 133.21, 170.792, 245.969" \
          );
        }
        fall_transition (drive_template) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "13.1674, 17.9703, 27.3401, 46.0957, 84.3017, 162.022, 318.92", \
            "13.1482, 17.9917, 27.3441, 46.0837, 84.2802, 162.058, 318.98", \
            "13.1437, 17.9674, 27.324, 46.0645, 84.2817, 162.056, 318.919", \
            "13.4871, 18.2387, 27.4985, 46.2262, 84.3651, 162.091, 318.922", \
            "15.8334, 20.3653, 29.2114, 47.3545, 84.9555, 162.327, 319.007", \
            "19.7399, 24.1562, 32.7101, 50.1849, 87.034, 163.308, 319.402", \
            "25.684, 30.1245, 38.4849, 55.0063, 90.3526, 165.97, 320.313" \
          );
        }
      }
    }
  }
}
