bind hosho_ipp_tb macro_edges u_macro_edges ();
