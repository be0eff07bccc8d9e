module banned_one (count, enable, hold, zero);
 input [1:0] count;
 input enable;
 output hold;
 output zero;

 wire next;

 NOR2xp67_ASAP7_75t_R \u_ack/count_zero  (.A(count[0]),
    .B(count[1]),
    .Y(zero));
 OAI21xp5_ASAP7_75t_SL \u_ack/count_next  (.A1(count[0]),
    .A2(count[1]),
    .B(enable),
    .Y(next));
 OAI21xp33_ASAP7_75t_SL \u_ack/count_hold  (.A1(next),
    .A2(enable),
    .B(count[0]),
    .Y(hold));
endmodule
