VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - u_root BUF + PLACED ( 0 0 ) N ;
    - clkbuf_data BUF + PLACED ( 100 0 ) N ;
    - u_fifo.mem\[0\]$_DFFE_PP_ DFF + PLACED ( 200 0 ) N ;
    - u_queue.count\[1\]$_DFF_P_ DFF + PLACED ( 300 0 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT ;
    - din + NET din + DIRECTION INPUT ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_root A ) + USE CLOCK ;
    - clk_leaf ( u_root Y ) ( u_fifo.mem\[0\]$_DFFE_PP_ CLK )
      ( u_queue.count\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - din ( PIN din ) ( clkbuf_data A ) + USE SIGNAL ;
    - d ( clkbuf_data Y ) ( u_fifo.mem\[0\]$_DFFE_PP_ D ) ( u_queue.count\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - q ( u_fifo.mem\[0\]$_DFFE_PP_ Q ) ;
END NETS
END DESIGN
