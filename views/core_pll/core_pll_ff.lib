library (core_pll_ff) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  voltage_map (VDD_PLL, 0.77);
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
            "17.9418, 20.6091, 25.1072, 33.219, 48.7811, 79.6383, 141.174", \
            "19.4929, 22.2241, 26.7628, 34.855, 50.4022, 81.2992, 142.764", \
            "22.6094, 25.2545, 29.7397, 37.8495, 53.421, 84.278, 145.832", \
            "27.7883, 30.476, 35.002, 43.107, 58.6292, 89.4103, 150.934", \
            "34.7753, 37.6131, 42.2646, 50.5174, 65.9695, 96.7845, 158.318", \
            "43.6238, 46.7362, 51.6279, 59.911, 75.4447, 106.239, 167.872", \
            "54.4614, 57.9455, 63.2893, 71.9323, 87.4687, 118.128, 179.494" \
          );
        }
        rise_transition (drive_template) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "9.85501, 14.096, 22.4841, 39.5645, 74.446, 145.092, 287.123", \
            "9.85405, 14.0979, 22.4779, 39.5693, 74.4462, 145.093, 287.122", \
            "9.92626, 14.15, 22.5343, 39.5887, 74.4544, 145.094, 287.123", \
            "10.7725, 14.8775, 23.0615, 39.9155, 74.6468, 145.143, 287.128", \
            "12.3547, 16.3418, 24.2947, 40.9602, 75.1584, 145.433, 287.228", \
            "14.907, 18.8625, 26.4239, 42.4793, 76.257, 145.872, 287.539", \
            "18.6906, 22.7466, 30.1457, 45.2642, 77.9293, 147.429, 287.883" \
          );
        }
        cell_fall (drive_template) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "18.9473, 21.5124, 25.7711, 33.1743, 46.9534, 73.9535, 127.789", \
            "20.4529, 23.065, 27.3391, 34.754, 48.5328, 75.5265, 129.343", \
            "23.9217, 26.5185, 30.7907, 38.1769, 51.9492, 78.9506, 132.736", \
            "30.1347, 32.7855, 37.0947, 44.4477, 58.1987, 85.1778, 138.958", \
            "38.9961, 41.8456, 46.309, 53.9355, 67.826, 94.7909, 148.461", \
            "51.3636, 54.4924, 59.4302, 67.4496, 81.4959, 108.576, 162.229", \
            "68.7158, 72.2414, 77.7109, 86.2596, 100.606, 127.462, 180.908" \
          );
        }
        fall_transition (drive_template) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "9.37522, 12.956, 19.9217, 33.8239, 62.1541, 119.786, 236.118", \
            "9.37294, 12.9539, 19.8974, 33.814, 62.1404, 119.797, 236.143", \
            "9.43734, 13.0174, 19.9505, 33.8439, 62.1622, 119.797, 236.124", \
            "10.3174, 13.7965, 20.5027, 34.2258, 62.3676, 119.875, 236.133", \
            "12.2636, 15.6546, 22.2416, 35.6322, 63.192, 120.284, 236.308", \
            "15.2187, 18.5661, 24.9375, 37.8164, 65.1293, 121.269, 236.739", \
            "19.6348, 22.9378, 29.265, 41.6195, 67.6901, 122.919, 237.586" \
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
            "17.9418, 20.6091, 25.1072, 33.219, 48.7811, 79.6383, 141.174", \
            "19.4929, 22.2241, 26.7628, 34.855, 50.4022, 81.2992, 142.764", \
            "22.6094, 25.2545, 29.7397, 37.8495, 53.421, 84.278, 145.832", \
            "27.7883, 30.476, 35.002, 43.107, 58.6292, 89.4103, 150.934", \
            "34.7753, 37.6131, 42.2646, 50.5174, 65.9695, 96.7845, 158.318", \
            "43.6238, 46.7362, 51.6279, 59.911, 75.4447, 106.239, 167.872", \
            "54.4614, 57.9455, 63.2893, 71.9323, 87.4687, 118.128, 179.494" \
          );
        }
        rise_transition (drive_template) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "9.85501, 14.096, 22.4841, 39.5645, 74.446, 145.092, 287.123", \
            "9.85405, 14.0979, 22.4779, 39.5693, 74.4462, 145.093, 287.122", \
            "9.92626, 14.15, 22.5343, 39.5887, 74.4544, 145.094, 287.123", \
            "10.7725, 14.8775, 23.0615, 39.9155, 74.6468, 145.143, 287.128", \
            "12.3547, 16.3418, 24.2947, 40.9602, 75.1584, 145.433, 287.228", \
            "14.907, 18.8625, 26.4239, 42.4793, 76.257, 145.872, 287.539", \
            "18.6906, 22.7466, 30.1457, 45.2642, 77.9293, 147.429, 287.883" \
          );
        }
        cell_fall (drive_template) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "18.9473, 21.5124, 25.7711, 33.1743, 46.9534, 73.9535, 127.789", \
            "20.4529, 23.065, 27.3391, 34.754, 48.5328, 75.5265, 129.343", \
            "23.9217, 26.5185, 30.7907, 38.1769, 51.9492, 78.9506, 132.736", \
            "30.1347, 32.7855, 37.0947, 44.4477, 58.1987, 85.1778, 138.958", \
            "38.9961, 41.8456, 46.309, 53.9355, 67.826, 94.7909, 148.461", \
            "51.3636, 54.4924, 59.4302, 67.4496, 81.4959, 108.576, 162.229", \
            "68.7158, 72.2414, 77.7109, 86.2596, 100.606, 127.462, 180.908" \
          );
        }
        fall_transition (drive_template) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "9.37522, 12.956, 19.9217, 33.8239, 62.1541, 119.786, 236.118", \
            "9.37294, 12.9539, 19.8974, 33.814, 62.1404, 119.797, 236.143", \
            "9.43734, 13.0174, 19.9505, 33.8439, 62.1622, 119.797, 236.124", \
            "10.3174, 13.7965, 20.5027, 34.2258, 62.3676, 119.875, 236.133", \
            "12.2636, 15.6546, 22.2416, 35.6322, 63.192, 120.284, 236.308", \
            "15.2187, 18.5661, 24.9375, 37.8164, 65.1293, 121.269, 236.739", \
            "19.6348, 22.9378, 29.265, 41.6195, 67.6901, 122.919, 237.586" \
          );
        }
      }
    }
  }
}
