// PDU and submission entry builders for the testbench

package nto_tb_traffic;

  import nto_ref_model::*;

  typedef u8 bytes_t[$];

  // The receive FIFO's read port, copied by the probe that is bound into the RTL FIFO
  bit         fifo_probe_bound = 0;
  bit         fifo_pop;
  bit [7:0]   fifo_head_conn;
  bit [5:0]   fifo_head_bytes;
  bit [255:0] fifo_data;

  function automatic bytes_t random_bytes(int count);
    bytes_t bytes;
    for (int i = 0; i < count; i++)
      bytes.push_back(u8'($urandom));
    return bytes;
  endfunction

  // 24-byte header with random reserved and specific bytes
  function automatic bytes_t header(u8 kind, u8 flags, u8 hlen, u8 pdo, longint unsigned plen);
    bytes_t bytes = random_bytes(24);
    bytes[0] = kind;
    bytes[1] = flags;
    bytes[2] = hlen;
    bytes[3] = pdo;
    put32(bytes, 4, plen[31:0]);
    return bytes;
  endfunction

  // Appends the header digest, inverted in one bit when asked
  function automatic void add_hdgst(ref bytes_t bytes, input bit corrupt);
    bytes_t covered;
    bit [31:0] digest;
    for (int i = 0; i < 24; i++)
      covered.push_back(bytes[i]);
    digest = crc32c(covered);
    if (corrupt)
      digest ^= 32'h1 << ($urandom % 32);
    append32(bytes, digest);
  endfunction

  function automatic bytes_t capsule_resp(int cid, bit hd, bit corrupt_hdgst = 0);
    bytes_t bytes = header(PDU_CAPSULE_RESP, {7'd0, hd}, 24, 0, hd ? 28 : 24);
    put16(bytes, 20, cid[15:0]);
    if (hd)
      add_hdgst(bytes, corrupt_hdgst);
    return bytes;
  endfunction

  function automatic bytes_t r2t(int cccid, bit hd, bit corrupt_hdgst = 0);
    bytes_t bytes = header(PDU_R2T, {7'd0, hd}, 24, 0, hd ? 28 : 24);
    put16(bytes, 8, cccid[15:0]);
    if (hd)
      add_hdgst(bytes, corrupt_hdgst);
    return bytes;
  endfunction

  // C2HData with its payload, padding and digests
  function automatic bytes_t c2h_data(int cccid, longint unsigned datao, bytes_t payload, bit hd, bit dd,
                                      bit last_pdu = 0, bit success = 0, int pad = 0,
                                      bit corrupt_hdgst = 0, bit corrupt_ddgst = 0);
    int              pdo = 24 + (hd ? 4 : 0) + pad;
    longint unsigned plen = pdo + payload.size() + (dd ? 4 : 0);
    bytes_t          bytes = header(PDU_C2H_DATA, {4'd0, success, last_pdu, dd, hd}, 24, pdo[7:0], plen);
    put16(bytes, 8, cccid[15:0]);
    put32(bytes, 12, datao[31:0]);
    put32(bytes, 16, payload.size());
    if (hd)
      add_hdgst(bytes, corrupt_hdgst);
    for (int i = 0; i < pad; i++)
      bytes.push_back(u8'($urandom));
    foreach (payload[i])
      bytes.push_back(payload[i]);
    if (dd) begin
      bit [31:0] digest = crc32c(payload);
      if (corrupt_ddgst)
        digest ^= 32'h1 << ($urandom % 32);
      append32(bytes, digest);
    end
    return bytes;
  endfunction

  // ICResp, C2HTermReq or a PDU of an unknown type, padded to PLEN
  function automatic bytes_t skipped_pdu(u8 kind, longint unsigned plen, u8 hlen = 24);
    bytes_t bytes = header(kind, u8'($urandom) & 8'hF0, hlen, 0, plen);
    while (bytes.size() < plen)
      bytes.push_back(u8'($urandom));
    while (bytes.size() > plen)
      void'(bytes.pop_back());
    return bytes;
  endfunction

  function automatic bytes_t icresp();
    return skipped_pdu(PDU_ICRESP, 128, 128);
  endfunction

  // Submission queue entry
  function automatic bit [511:0] sqe(int cid, longint unsigned addr, longint unsigned length);
    bit [511:0] entry;
    for (int i = 0; i < 16; i++)
      entry[32*i +: 32] = $urandom;
    entry[7:0] = 8'h02;
    entry[31:16] = cid[15:0];
    entry[255:192] = addr;
    entry[287:256] = length[31:0];
    return entry;
  endfunction

  // H2C data descriptor beat
  function automatic bit [255:0] h2c_descriptor(int conn, int cccid, int ttag, longint unsigned datao,
                                               longint unsigned datal, bit last_pdu);
    bit [255:0] beat = '0;
    beat[7:0] = conn[7:0];
    beat[23:8] = cccid[15:0];
    beat[39:24] = ttag[15:0];
    beat[71:40] = datao[31:0];
    beat[103:72] = datal[31:0];
    beat[104] = last_pdu;
    return beat;
  endfunction

endpackage
