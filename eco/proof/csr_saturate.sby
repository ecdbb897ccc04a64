# Counter rule of the register block, proved on ECO 1's block and refuted on release 1.0's

[tasks]
counts_eco counts eco prove
reads_eco reads eco prove
cover_eco cover eco
counts_base counts base bmc
reads_base reads base bmc

# A solver step is half a core_clk period, so a cfg_clk period is four steps and a read takes eight
# from its AR handshake to its data.
[options]
prove: mode prove
bmc: mode bmc
cover: mode cover
counts: depth 4
reads: depth 8
cover: depth 6
cover: vcd off
multiclock on

# The model is synthesized first (--syn), because the solver takes many minutes over the counters'
# adders without it.
[engines]
prove: smtbmc --syn yices
bmc: smtbmc --keep-going --syn yices
cover: smtbmc --nopresat yices

[script]
read_slang --top csr_saturate nto_csr.sv csr_saturate.sv
prep -top csr_saturate
formalff -clk2ff w:phase %ci1:+$dff[Q]
counts: chformal -assert -remove c:*read_data
reads: chformal -assert -remove c:*next_count
cover: chformal -assert -remove
~cover: chformal -cover -remove

[files]
eco/proof/csr_saturate.sv
eco: nto_csr.sv $ECO_SOURCES/rtl/nto_csr.sv
base: nto_csr.sv rtl/nto_csr.sv
