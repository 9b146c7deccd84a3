module frx_withdrawn; fakeram_256x128 u_macro (); endmodule
