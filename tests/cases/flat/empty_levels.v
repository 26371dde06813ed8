module bev_mapper ();
endmodule

module bev_bank ();
endmodule

module bev_fuser ();
endmodule
