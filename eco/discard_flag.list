# ECO 2, the discard flag: spare gates and their connections on the base
#
# Derived from the synthesis of the patched RTL (make eco2-synth), where
#   err_drop.D = AO32(err_drop, not_rst, clear_n, accept, ~open_q & ~in_tuser[0])
#   clear_n    = OR3(~wdata[10], ~status_select, ~(exec & write))
# and release 2.1's STATUS decode, which drives err_first and err_frame's
# clear terms from the same two nets. The set term takes the input stage's
# accept and push (accept & keep) from the base, since accept & ~push equals
# accept & ~open_q & ~in_tuser[0].
#
# gate LABEL KIND GROUP PIN=SOURCE...   a spare gate of KIND, output net LABEL
# flop LABEL GROUP D=SOURCE             a spare flop on clk, its QN net kept
# rewire INSTANCE/PIN SOURCE            an existing input moved to SOURCE
#
# A SOURCE is a base net, named by a pin on it (INSTANCE/PIN), or a LABEL.
# GROUP names the cells that one cluster serves; the script takes the nearest
# cluster with the kinds free.

# Set term, at the input stage: set_n = ~(accept & ~push)
gate set_n        nand  input  A=rebuffer4043/Y B=_45283_/Y

# Flag, at the host's registers, stored true in the spare flop and read
# through a spare inverter, since the flop has QN alone. The STATUS write
# strobe is formed next to the decode that drives it.
gate write_n      or    clear  A=_44989_/Y B=_67007_/Y
flop flag_n             flag   D=flag_next
gate flag         inv   flag   A=flag_n
gate flag_kept    and   flag   A=flag B=rebuffer1899/Y
gate hold_n       oai   flag   A1=write_n A2=u_host.u_regs.wdata[10]$_DFFE_PP_/QN B=flag_kept
gate flag_next    nand  flag   A=hold_n B=set_n

# Read term: bit 10 of the STATUS read word, joined to the read data
# register's load term, so that it enters only when an access loads it.
# The load term's net runs from its driver to the register, and the gate
# that joins it sits between the two.
gate status_read  nor   status A=rebuffer2009/Y B=_67007_/Y
gate read_n       nand  status A=status_read B=flag
gate load_word_n  and   load   A=_72946_/Y B=read_n
rewire _72947_/B load_word_n
