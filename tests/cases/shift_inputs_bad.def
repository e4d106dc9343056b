VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xdb_slice ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - u_capture.plain DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_capture.scan SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_capture.gate ICGx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - scan_en_inverter INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - data_buffer BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
NETS 8 ;
    - phy_rx_data[0] ( PIN phy_rx_data[0] ) ( u_capture.plain D ) + USE SIGNAL ;
    - phy_rx_data[1] ( PIN phy_rx_data[1] ) ( data_buffer A ) + USE SIGNAL ;
    - buffered ( data_buffer Y ) ( u_capture.scan D ) ( PIN rx_slice_crc_ok ) + USE SIGNAL ;
    - phy_rx_data[2] ( PIN phy_rx_data[2] ) ( u_capture.gate ENA ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_inverter A ) + USE SIGNAL ;
    - scan_en_inverted ( scan_en_inverter Y ) ( u_capture.scan SE ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_capture.gate SE ) + USE SIGNAL ;
    - rx_clk ( PIN rx_clk ) ( u_capture.plain CLK ) ( u_capture.scan CLK ) ( u_capture.gate CLK ) + USE CLOCK ;
END NETS
END DESIGN
