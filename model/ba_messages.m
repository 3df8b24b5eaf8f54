-- Block-ack and reorder messages

const
  -- sizes
  NL       : 2;      -- links
  SNS      : 8;      -- sequence number space
  HALF     : 4;
  W        : 2;      -- window, and descriptor rows
  NP       : 3;      -- payload pages
  K        : 1;      -- words per page
  LMAX     : 1;      -- longest MPDU in words
  SHORTEST : 1;      -- shortest agreement MPDU in words
  SPREAD   : 4;      -- a new SN lies less than this ahead of ws
  RQ       : 1;      -- record queue of a partition
  OQ       : 1;      -- other-TID release queue
  LOW      : 1;      -- store pressure below this many free pages

  -- features
  TIMEOUT        : true;   -- REORDER_TIMEOUT is not 0
  OTHERS         : false;  -- other-TID MPDUs
  BARS           : true;   -- block-ack requests
  RESETS         : true;   -- link resets
  SAFE_LATE      : false;  -- the top sees the safe page late
  BROADCAST_LATE : true;   -- partitions see ws and rel late

type
  sn_t      : 0..SNS-1;
  link_t    : scalarset(NL);
  page_t    : scalarset(NP);
  word_t    : 0..K-1;
  len_t     : 1..LMAX;
  idx_t     : 0..LMAX-1;
  offset_t  : 0..SPREAD-1;
  size_t    : SHORTEST..LMAX;
  verdict_t : enum { KEEP, DUP, OLD, FAR, UNSTORED, OTHER, TRUNC };
  kind_t    : enum { WORD, PEND };
  bar_t     : enum { BAR_IDLE, BAR_WAIT, BAR_ACK };

  page_rec_t : record
    owner  : link_t;
    next   : page_t;
    starts : 0..K;
    fence  : boolean;
    written : array [word_t] of boolean;
  end;

  word_msg_t : record
    kind  : kind_t;
    page  : page_t;
    word  : word_t;
    other : boolean;
    sn    : sn_t;
    len   : len_t;
    idx   : idx_t;
  end;

  record_t : record
    verdict : verdict_t;
    other   : boolean;
    sn      : sn_t;
    page    : page_t;
    word    : word_t;
    len     : len_t;
  end;

  link_rec_t : record
    -- decoded stream of the link
    busy    : boolean;
    other   : boolean;
    sn      : sn_t;
    len     : len_t;
    sent    : 0..LMAX;

    -- top: page chain and write pointer, copy of the safe page
    head    : page_t;
    tail    : page_t;
    fill    : 0..K;
    view    : page_t;

    -- window broadcast on its way to the partition, and whether it
    -- carries a move
    bc_full : boolean;
    bc_move : boolean;

    -- partition: scoreboard, deframer, record queue
    ws      : sn_t;
    sb      : array [sn_t] of boolean;
    parsing : boolean;
    cur     : record_t;
    got     : 0..LMAX;
    stored  : boolean;
    last    : page_t;
    rq      : array [0..RQ-1] of record_t;
    rqn     : 0..RQ;

    -- intake: records scored before the last move, not yet taken
    owed    : 0..RQ;
  end;

  row_t : record
    valid : boolean;
    link  : link_t;
    sn    : sn_t;
    page  : page_t;
    word  : word_t;
    len   : len_t;
  end;

  other_t : record
    link : link_t;
    page : page_t;
    word : word_t;
    len  : len_t;
  end;

var
  lnk   : array [link_t] of link_rec_t;
  pg    : array [page_t] of page_rec_t;
  row   : array [0..W-1] of row_t;
  oq    : array [0..OQ-1] of other_t;
  oqn   : 0..OQ;
  ws    : sn_t;
  rel   : sn_t;
  quiet : boolean;

  -- pending move of a far record
  far_valid : boolean;
  far_sn    : sn_t;

  -- BAR register: request, its SSN, and whether ws has reached the SSN
  bar       : bar_t;
  bar_ssn   : sn_t;
  bar_moved : boolean;

-- SN arithmetic
function dist(a : sn_t; b : sn_t) : sn_t;
begin
  return (a + SNS - b) % SNS;
end;

function plus(a : sn_t; n : sn_t) : sn_t;
begin
  return (a + n) % SNS;
end;

function free_pages() : 0..NP;
var n : 0..NP;
begin
  n := 0;
  for p : page_t do
    if isundefined(pg[p].owner) then n := n + 1; end;
  end;
  return n;
end;

-- release a page to the free list
procedure clear_page(p : page_t);
begin
  undefine pg[p];
  pg[p].starts := 0;
  pg[p].fence := false;
  for w : word_t do pg[p].written[w] := false; end;
end;

procedure clear_row(i : 0..W-1);
begin
  undefine row[i];
  row[i].valid := false;
end;

procedure clear_partition(l : link_t);
begin
  lnk[l].ws := ws;
  for s : sn_t do lnk[l].sb[s] := false; end;
  lnk[l].parsing := false;
  undefine lnk[l].cur;
  lnk[l].got := 0;
  lnk[l].stored := false;
  undefine lnk[l].last;
  undefine lnk[l].rq;
  lnk[l].rqn := 0;
  lnk[l].owed := 0;
  lnk[l].bc_full := false;
  lnk[l].bc_move := false;
end;

-- move a partition window and clear the bits that leave it
procedure move_partition(l : link_t; s : sn_t);
begin
  lnk[l].ws := s;
  for t : sn_t do
    if dist(t, s) >= W then lnk[l].sb[t] := false; end;
  end;
end;

procedure pop_record(l : link_t);
begin
  for i := 0 to RQ-1 do if i + 1 < RQ then lnk[l].rq[i] := lnk[l].rq[i+1]; end; end;
  undefine lnk[l].rq[RQ-1];
  lnk[l].rqn := lnk[l].rqn - 1;
  if lnk[l].owed > 0 then lnk[l].owed := lnk[l].owed - 1; end;
end;

-- keep only the record fields that the top uses for this verdict
procedure trim(var r : record_t);
begin
  if r.verdict = DUP | r.verdict = OLD | r.verdict = TRUNC | r.verdict = UNSTORED then
    undefine r.len;
    undefine r.word;
  end;
  if r.verdict = DUP | r.verdict = OLD | r.verdict = TRUNC | r.verdict = OTHER | r.other then
    undefine r.sn;
  end;
end;

-- scoreboard verdict of a parsed MPDU
procedure score(l : link_t; var r : record_t; stored : boolean);
var d : sn_t;
    s : sn_t;
begin
  s := r.sn;
  d := dist(s, lnk[l].ws);
  if d >= HALF then
    r.verdict := OLD;
  else
    if d >= W then
      move_partition(l, plus(s, SNS - (W - 1)));
    end;
    if d < W & lnk[l].sb[s] then
      r.verdict := DUP;
    elsif !stored then
      r.verdict := UNSTORED;
    elsif dist(s, rel) >= W then
      r.verdict := FAR;
    else
      r.verdict := KEEP;
      lnk[l].sb[s] := true;
    end;
  end;
end;

-- deframer and scoreboard, taking each word as the top writes it
procedure parse(l : link_t; m : word_msg_t);
var r : record_t;
begin
  if m.kind = PEND then
    if lnk[l].parsing then
      r := lnk[l].cur;
      r.verdict := TRUNC;
      trim(r);
      lnk[l].rq[lnk[l].rqn] := r;
      lnk[l].rqn := lnk[l].rqn + 1;
      lnk[l].parsing := false;
      undefine lnk[l].cur;
      lnk[l].got := 0;
      lnk[l].stored := false;
    end;
    return;
  end;

  if !isundefined(m.page) then
    if isundefined(pg[m.page].owner) then
      error "decoded word addressed to a free page";
    elsif pg[m.page].owner != l then
      error "decoded word addressed to a page of another link";
    end;
    lnk[l].last := m.page;
  end;

  if !lnk[l].parsing then
    assert m.idx = 0 "first word of an MPDU expected";
    lnk[l].parsing := true;
    undefine lnk[l].cur;
    lnk[l].cur.other := m.other;
    if !m.other then lnk[l].cur.sn := m.sn; end;
    lnk[l].cur.len := m.len;
    if !isundefined(m.page) then
      lnk[l].cur.page := m.page;
      lnk[l].cur.word := m.word;
    end;
    lnk[l].got := 0;
    lnk[l].stored := true;
  else
    assert m.idx = lnk[l].got "word of another MPDU";
  end;
  lnk[l].got := lnk[l].got + 1;
  if isundefined(m.page) then lnk[l].stored := false; end;

  if lnk[l].got = lnk[l].cur.len then
    r := lnk[l].cur;
    if r.other then
      if lnk[l].stored then r.verdict := OTHER; else r.verdict := UNSTORED; end;
    else
      score(l, r, lnk[l].stored);
    end;
    trim(r);
    lnk[l].rq[lnk[l].rqn] := r;
    lnk[l].rqn := lnk[l].rqn + 1;
    lnk[l].parsing := false;
    undefine lnk[l].cur;
    lnk[l].got := 0;
    lnk[l].stored := false;
  end;
end;

-- write one decoded word and pass it on
procedure send_word(l : link_t; stored : boolean; p : page_t; w : word_t);
var m : word_msg_t;
begin
  undefine m;
  m.kind := WORD;
  if stored then
    m.page := p;
    m.word := w;
    assert !pg[p].written[w] "payload word written twice";
    pg[p].written[w] := true;
  end;
  if lnk[l].sent = 0 then
    m.other := lnk[l].other;
    if !lnk[l].other then m.sn := lnk[l].sn; end;
    m.len := lnk[l].len;
  end;
  m.idx := lnk[l].sent;
  parse(l, m);
  lnk[l].sent := lnk[l].sent + 1;
  if lnk[l].sent = lnk[l].len then
    lnk[l].busy := false;
    undefine lnk[l].other;
    undefine lnk[l].sn;
    undefine lnk[l].len;
    lnk[l].sent := 0;
  end;
end;

-- every partition has taken the last window broadcast
function settled() : boolean;
begin
  return forall l : link_t do !lnk[l].bc_full end;
end;

-- take a broadcast in a partition; the records already in its queue
-- were scored against the old window start
procedure take_broadcast(l : link_t; move : boolean);
begin
  if dist(ws, lnk[l].ws) > 0 & dist(ws, lnk[l].ws) < HALF then
    move_partition(l, ws);
  end;
  if move then lnk[l].owed := lnk[l].rqn; end;
end;

-- broadcast a new ws or rel to every partition; the value in flight is
-- always the current one, because no move is made until every partition
-- has taken the last
procedure broadcast(move : boolean);
begin
  for l : link_t do
    if BROADCAST_LATE then
      lnk[l].bc_full := true;
      lnk[l].bc_move := move;
    else
      take_broadcast(l, move);
    end;
  end;
end;

-- ws moves to t
procedure move_ws(t : sn_t);
var d : sn_t;
begin
  ws := t;

  -- drop a pending move that no longer lies beyond the window end
  if far_valid then
    d := dist(far_sn, ws);
    if d < W | d >= HALF then
      far_valid := false;
      undefine far_sn;
    end;
  end;

  if bar = BAR_WAIT then
    d := dist(bar_ssn, ws);
    if d = 0 | d >= HALF then bar_moved := true; end;
  end;
end;

-- An SN on its way stays less than HALF behind ws if it is moved to t.
-- The intake takes a record within a few cycles, far less than the time
-- in which ws moves by half the SN space, but the checker may leave a
-- record waiting for ever.
function in_reach(s : sn_t; t : sn_t) : boolean;
begin
  return dist(s, ws) < HALF | dist(ws, s) + dist(t, ws) < HALF;
end;

function recent(t : sn_t) : boolean;
begin
  for l : link_t do
    if !isundefined(lnk[l].sn) then
      if !in_reach(lnk[l].sn, t) then return false; end;
    end;
    if !isundefined(lnk[l].cur.sn) then
      if !in_reach(lnk[l].cur.sn, t) then return false; end;
    end;
    for i := 0 to RQ-1 do
      if i < lnk[l].rqn then
        if !isundefined(lnk[l].rq[i].sn) then
          if !in_reach(lnk[l].rq[i].sn, t) then return false; end;
        end;
      end;
    end;
  end;
  return true;
end;

-- the MPDU of len words from page p, word w, has a word in page h
function covers(p : page_t; w : word_t; n : len_t; h : page_t) : boolean;
var q : page_t;
    v : word_t;
begin
  q := p;
  v := w;
  for i := 1 to LMAX do
    if i <= n then
      if q = h then return true; end;
      if i < n then
        if v + 1 < K then
          v := v + 1;
        else
          if isundefined(pg[q].next) then return false; end;
          q := pg[q].next;
          v := 0;
        end;
      end;
    end;
  end;
  return false;
end;

-- record handling in the top
procedure take_record(l : link_t; r : record_t);
var d : sn_t;
    i : 0..W-1;
begin
  if !isundefined(r.page) then
    if isundefined(pg[r.page].owner) then
      error "record starts in a free page";
    elsif pg[r.page].owner != l then
      error "record starts in a page of another link";
    end;
  end;

  if r.verdict = OTHER then
    assert oqn < OQ "other-TID queue overflow";
    oq[oqn].link := l;
    oq[oqn].page := r.page;
    oq[oqn].word := r.word;
    oq[oqn].len := r.len;
    oqn := oqn + 1;
    pg[r.page].starts := pg[r.page].starts + 1;
    return;
  end;

  if r.other | r.verdict = TRUNC | r.verdict = DUP | r.verdict = OLD then
    return;
  end;

  -- hold the move for an SN beyond the window end, or replace the
  -- pending one when the SN lies ahead of it
  d := dist(r.sn, ws);
  if (r.verdict = KEEP | r.verdict = FAR | r.verdict = UNSTORED) & d >= W & d < HALF then
    if !far_valid | (dist(r.sn, far_sn) > 0 & dist(r.sn, far_sn) < HALF) then
      far_valid := true;
      far_sn := r.sn;
    end;
  end;

  -- store a kept SN that rel has not passed, also when ws has
  if r.verdict = KEEP then
    i := r.sn % W;
    if dist(r.sn, rel) >= W then
      -- passed by rel, or row still in use by the release walk
    elsif row[i].valid & row[i].sn = r.sn then
      -- duplicate from another link
    elsif row[i].valid then
      error "descriptor row overwritten while in use";
    else
      row[i].valid := true;
      row[i].link := l;
      row[i].sn := r.sn;
      row[i].page := r.page;
      row[i].word := r.word;
      row[i].len := r.len;
      pg[r.page].starts := pg[r.page].starts + 1;
    end;
    if dist(r.sn, rel) < W then
      assert row[i].valid & row[i].sn = r.sn "acknowledged MPDU dropped";
    end;
  end;
end;

-- Rotate every SN so that ws is 0. SN arithmetic is modulo SNS
-- throughout, so this folds states that differ only by an offset.
function shifted(a : sn_t; b : sn_t) : sn_t;
begin
  return dist(a, b);
end;

procedure rotate();
var b    : sn_t;
    sb   : array [sn_t] of boolean;
    rows : array [0..W-1] of row_t;
begin
  b := ws;
  if b != 0 then
    for l : link_t do
      if !isundefined(lnk[l].sn) then lnk[l].sn := shifted(lnk[l].sn, b); end;
      lnk[l].ws := shifted(lnk[l].ws, b);
      for t : sn_t do sb[t] := lnk[l].sb[plus(t, b)]; end;
      lnk[l].sb := sb;
      if !isundefined(lnk[l].cur.sn) then lnk[l].cur.sn := shifted(lnk[l].cur.sn, b); end;
      for i := 0 to RQ-1 do
        if !isundefined(lnk[l].rq[i].sn) then lnk[l].rq[i].sn := shifted(lnk[l].rq[i].sn, b); end;
      end;
    end;
    for i := 0 to W-1 do
      rows[(i + SNS - b) % W] := row[i];
    end;
    for i := 0 to W-1 do
      row[i] := rows[i];
      if row[i].valid then row[i].sn := shifted(row[i].sn, b); end;
    end;
    if far_valid then far_sn := shifted(far_sn, b); end;
    if bar = BAR_WAIT then bar_ssn := shifted(bar_ssn, b); end;
    rel := shifted(rel, b);
    ws := 0;
  end;
end;

-- read an MPDU out along its chain
procedure release(l : link_t; p : page_t; w : word_t; n : len_t);
var q : page_t;
    v : word_t;
begin
  q := p;
  v := w;
  for i := 1 to LMAX do
    if i <= n then
      if isundefined(pg[q].owner) then
        error "MPDU read from a free page";
      end;
      if pg[q].owner != l then
        error "MPDU read from a page of another link";
      end;
      if !pg[q].written[v] then
        error "MPDU read from an unwritten word";
      end;
      if i < n then
        if v + 1 < K then
          v := v + 1;
        else
          if isundefined(pg[q].next) then
            error "MPDU runs off the end of its chain";
          end;
          q := pg[q].next;
          v := 0;
        end;
      end;
    end;
  end;
  pg[p].starts := pg[p].starts - 1;
end;

startstate "reset"
begin
  undefine lnk;
  undefine pg;
  undefine row;
  undefine oq;
  ws := 0;
  rel := 0;
  oqn := 0;
  quiet := false;
  far_valid := false;
  undefine far_sn;
  bar := BAR_IDLE;
  undefine bar_ssn;
  bar_moved := false;
  for p : page_t do clear_page(p); end;
  for i : 0..W-1 do clear_row(i); end;
  for l : link_t do
    lnk[l].busy := false;
    lnk[l].sent := 0;
    lnk[l].fill := K;
    clear_partition(l);
  end;
end;

-- Decoded stream

-- A link's next word, the first of a new MPDU when the link is idle: an
-- agreement MPDU of n words with an SN s ahead of ws, or a one-word
-- other-TID MPDU. The parameters of any other word are fixed.
procedure next_word(l : link_t; s : offset_t; n : size_t; o : boolean);
begin
  if !lnk[l].busy then
    lnk[l].busy := true;
    lnk[l].other := o;
    if o then
      lnk[l].len := 1;
    else
      lnk[l].sn := plus(ws, s);
      lnk[l].len := n;
    end;
    lnk[l].sent := 0;
  end;
end;

function may_send(l : link_t; s : offset_t; n : size_t; o : boolean) : boolean;
begin
  if quiet | lnk[l].rqn = RQ then return false; end;
  if lnk[l].busy | o then
    return s = 0 & n = SHORTEST & (!o | (OTHERS & !lnk[l].busy));
  else
    return true;
  end;
end;

ruleset l : link_t; s : offset_t; n : size_t; o : boolean do
  rule "store word in tail page"
    may_send(l, s, n, o) & lnk[l].fill < K
  ==>
  begin
    next_word(l, s, n, o);
    send_word(l, true, lnk[l].tail, lnk[l].fill);
    lnk[l].fill := lnk[l].fill + 1;
  end;

  rule "drop word, store full"
    may_send(l, s, n, o) & lnk[l].fill = K & free_pages() = 0
  ==>
  var p : page_t;
  begin
    undefine p;
    next_word(l, s, n, o);
    send_word(l, false, p, 0);
  end;
end;

ruleset l : link_t; s : offset_t; n : size_t; o : boolean; p : page_t do
  rule "store word in new page"
    may_send(l, s, n, o) & lnk[l].fill = K & isundefined(pg[p].owner)
  ==>
  begin
    next_word(l, s, n, o);
    pg[p].owner := l;
    if isundefined(lnk[l].tail) then
      lnk[l].head := p;
    else
      pg[lnk[l].tail].next := p;
    end;
    lnk[l].tail := p;
    send_word(l, true, p, 0);
    lnk[l].fill := 1;
  end;
end;

ruleset l : link_t do
  rule "end PPDU inside MPDU"
    lnk[l].busy & lnk[l].sent > 0 & lnk[l].rqn < RQ
  ==>
  var m : word_msg_t;
  begin
    undefine m;
    m.kind := PEND;
    parse(l, m);
    lnk[l].busy := false;
    undefine lnk[l].other;
    undefine lnk[l].sn;
    undefine lnk[l].len;
    lnk[l].sent := 0;
  end;
end;

rule "pool goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- Partition

-- safe page: the oldest start whose record the top has not taken
procedure report(l : link_t);
var found : boolean;
begin
  found := false;
  undefine lnk[l].view;
  for i := 0 to RQ-1 do
    if !found & i < lnk[l].rqn then
      if !isundefined(lnk[l].rq[i].page) then
        lnk[l].view := lnk[l].rq[i].page;
        found := true;
      end;
    end;
  end;
  if !found & lnk[l].parsing then
    if !isundefined(lnk[l].cur.page) then
      lnk[l].view := lnk[l].cur.page;
      found := true;
    end;
  end;
  if !found & !isundefined(lnk[l].last) then
    lnk[l].view := lnk[l].last;
  end;
end;

-- the partition's own safe page is p (or none, when p is undefined)
function safe_is(l : link_t; p : page_t) : boolean;
begin
  for i := 0 to RQ-1 do
    if i < lnk[l].rqn then
      if !isundefined(lnk[l].rq[i].page) then
        return !isundefined(p) & lnk[l].rq[i].page = p;
      end;
    end;
  end;
  if lnk[l].parsing then
    if !isundefined(lnk[l].cur.page) then
      return !isundefined(p) & lnk[l].cur.page = p;
    end;
  end;
  if !isundefined(lnk[l].last) then
    return !isundefined(p) & lnk[l].last = p;
  end;
  return isundefined(p);
end;

-- the partition has no safe page
function safe_none(l : link_t) : boolean;
var p : page_t;
begin
  undefine p;
  return safe_is(l, p);
end;

ruleset l : link_t do
  rule "report safe page"
    SAFE_LATE & !safe_is(l, lnk[l].view)
  ==>
  begin
    report(l);
  end;
end;

ruleset l : link_t do
  rule "take window broadcast"
    lnk[l].bc_full
  ==>
  begin
    take_broadcast(l, lnk[l].bc_move);
    lnk[l].bc_full := false;
    lnk[l].bc_move := false;
  end;
end;

ruleset l : link_t do
  rule "link reset"
    RESETS & !quiet
  ==>
  begin
    -- drop the rest of the MPDU being sent
    lnk[l].busy := false;
    undefine lnk[l].other;
    undefine lnk[l].sn;
    undefine lnk[l].len;
    lnk[l].sent := 0;

    -- retire the chain and start a new page with the next word
    if !isundefined(lnk[l].head) then
      for p : page_t do
        if !isundefined(pg[p].owner) then
          if pg[p].owner = l then pg[p].fence := true; end;
        end;
      end;
    end;
    lnk[l].fill := K;
    undefine lnk[l].view;
    clear_partition(l);
  end;
end;

-- Top

ruleset l : link_t do
  rule "take record"
    lnk[l].rqn > 0 & (lnk[l].rq[0].verdict != OTHER | oqn < OQ)
  ==>
  var r : record_t;
  begin
    r := lnk[l].rq[0];
    pop_record(l);
    take_record(l, r);
  end;
end;

-- release the SN at ws and move ws and rel past it together
rule "advance window over stored SN"
  rel = ws & row[ws % W].valid & row[ws % W].sn = ws & settled() & recent(plus(ws, 1))
==>
var i : 0..W-1;
begin
  i := rel % W;
  release(row[i].link, row[i].page, row[i].word, row[i].len);
  clear_row(i);
  rel := plus(rel, 1);
  move_ws(plus(ws, 1));
  broadcast(false);
  rotate();
end;

-- the nearest stored SN after the hole at ws, else the next SN
function skip_target() : sn_t;
var best : sn_t;
begin
  best := plus(ws, 1);
  for j := W-1 to 1 by -1 do
    if row[plus(ws, j) % W].valid & row[plus(ws, j) % W].sn = plus(ws, j) then
      best := plus(ws, j);
    end;
  end;
  return best;
end;

rule "skip hole"
  rel = ws & !(row[ws % W].valid & row[ws % W].sn = ws)
  & (TIMEOUT | free_pages() < LOW)
  & exists i : 0..W-1 do row[i].valid & dist(row[i].sn, ws) < W end
  & dist(plus(ws, 1), rel) < HALF
  & settled()
  & recent(skip_target())
==>
begin
  move_ws(skip_target());
  broadcast(true);
  rotate();
end;

rule "make pending move"
  far_valid
  & dist(plus(far_sn, SNS - (W - 1)), rel) < HALF
  & settled()
  & recent(plus(far_sn, SNS - (W - 1)))
==>
begin
  far_valid := false;
  move_ws(plus(far_sn, SNS - (W - 1)));
  undefine far_sn;
  broadcast(true);
  rotate();
end;

-- BAR register: one request at a time, acknowledged once ws has its
-- move. Every BAR asks for the furthest move, which waits for the walk
-- whenever rel lies behind ws.
rule "write BAR"
  BARS & !quiet & bar = BAR_IDLE
==>
begin
  bar := BAR_WAIT;
  bar_ssn := plus(ws, HALF - 1);
  bar_moved := false;
end;

rule "apply BAR"
  bar = BAR_WAIT
  & dist(bar_ssn, ws) > 0 & dist(bar_ssn, ws) < HALF
  & dist(bar_ssn, rel) < HALF
  & settled()
  & recent(bar_ssn)
==>
begin
  move_ws(bar_ssn);
  broadcast(true);
  bar := BAR_ACK;
  undefine bar_ssn;
  rotate();
end;

rule "acknowledge BAR passed by ws"
  bar = BAR_WAIT
  & (dist(bar_ssn, ws) = 0 | dist(bar_ssn, ws) >= HALF)
==>
begin
  bar := BAR_ACK;
  undefine bar_ssn;
end;

rule "lower BAR request"
  bar = BAR_ACK
==>
begin
  bar := BAR_IDLE;
  bar_moved := false;
end;

rule "release stored SN"
  rel != ws & row[rel % W].valid & settled()
==>
var i : 0..W-1;
begin
  i := rel % W;
  if row[i].sn != rel then
    error "descriptor row holds another SN";
  end;
  release(row[i].link, row[i].page, row[i].word, row[i].len);
  clear_row(i);
  rel := plus(rel, 1);
  broadcast(false);
end;

-- pass an SN that was never stored once every record scored before the
-- last move has reached the top
rule "walk past SN"
  rel != ws & !row[rel % W].valid & settled()
  & forall l : link_t do lnk[l].owed = 0 end
==>
begin
  for l : link_t do
    for i := 0 to RQ-1 do
      if i < lnk[l].rqn then
        if lnk[l].rq[i].verdict = KEEP then
          assert lnk[l].rq[i].sn != rel "release walk passes an acknowledged MPDU";
        end;
      end;
    end;
  end;
  rel := plus(rel, 1);
  broadcast(false);
end;

rule "release other-TID MPDU"
  oqn > 0
==>
begin
  release(oq[0].link, oq[0].page, oq[0].word, oq[0].len);
  for i := 0 to OQ-1 do if i + 1 < OQ then oq[i] := oq[i+1]; end; end;
  undefine oq[OQ-1];
  oqn := oqn - 1;
end;

-- free the head page of a chain
function freeable(l : link_t) : boolean;
var h : page_t;
begin
  if isundefined(lnk[l].head) then return false; end;
  h := lnk[l].head;
  if pg[h].starts > 0 then return false; end;
  if pg[h].fence then return true; end;
  if lnk[l].tail = h then return false; end;
  if SAFE_LATE then
    return !isundefined(lnk[l].view) & lnk[l].view != h;
  else
    return !safe_is(l, h) & !safe_none(l);
  end;
end;

ruleset l : link_t do
  rule "free page"
    freeable(l)
  ==>
  var h : page_t;
  begin
    h := lnk[l].head;

    -- nothing that is still to be released may start in it
    for i := 0 to W-1 do
      if row[i].valid then
        assert !covers(row[i].page, row[i].word, row[i].len, h) "page freed under a stored MPDU";
      end;
    end;
    for i := 0 to OQ-1 do
      if i < oqn then
        assert !covers(oq[i].page, oq[i].word, oq[i].len, h) "page freed under a queued MPDU";
      end;
    end;
    for i := 0 to RQ-1 do
      if i < lnk[l].rqn then
        if !isundefined(lnk[l].rq[i].page) then
          assert lnk[l].rq[i].page != h "page freed before its record was taken";
        end;
      end;
    end;
    if lnk[l].parsing then
      if !isundefined(lnk[l].cur.page) then
        assert lnk[l].cur.page != h "page freed under the MPDU being parsed";
      end;
    end;

    if lnk[l].tail = h then
      undefine lnk[l].head;
      undefine lnk[l].tail;
      lnk[l].fill := K;
    else
      lnk[l].head := pg[h].next;
    end;
    if !isundefined(lnk[l].view) then
      if lnk[l].view = h then undefine lnk[l].view; end;
    end;
    clear_page(h);
  end;
end;

-- Properties

-- a page belongs to the free list or to one chain, once
invariant "page ownership"
  forall p : page_t do
    isundefined(pg[p].owner)
    | (exists l : link_t do
         pg[p].owner = l & !isundefined(lnk[l].head)
       end)
  end;

function chain_ok() : boolean;
var p    : page_t;
    seen : array [page_t] of boolean;
    done : boolean;
begin
  for q : page_t do seen[q] := false; end;
  for l : link_t do
    if !isundefined(lnk[l].head) then
      p := lnk[l].head;
      done := false;
      for n := 1 to NP do
        if !done then
          if seen[p] then return false; end;
          if isundefined(pg[p].owner) then return false; end;
          if pg[p].owner != l then return false; end;
          seen[p] := true;
          if p = lnk[l].tail then
            if !isundefined(pg[p].next) then return false; end;
            done := true;
          else
            if isundefined(pg[p].next) then return false; end;
            p := pg[p].next;
          end;
        end;
      end;
      if !done then return false; end;
    end;
  end;
  for q : page_t do
    if !seen[q] & !isundefined(pg[q].owner) then return false; end;
  end;
  return true;
end;

invariant "chains are disjoint and cover every owned page"
  chain_ok();

-- pending-start counts match what is still to be released
function pending(p : page_t) : 0..W+OQ+1;
var n : 0..W+OQ+1;
begin
  n := 0;
  for i := 0 to W-1 do
    if row[i].valid then
      if row[i].page = p then n := n + 1; end;
    end;
  end;
  for i := 0 to OQ-1 do
    if i < oqn then
      if oq[i].page = p then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "page start counts"
  forall p : page_t do
    pg[p].starts = pending(p)
  end;

invariant "rows hold SNs from rel on"
  forall i : 0..W-1 do
    row[i].valid -> (row[i].sn % W = i & dist(row[i].sn, rel) < W)
  end;

invariant "rel never passes ws"
  dist(ws, rel) < HALF;

-- an acknowledged MPDU inside both windows is stored or on its way
invariant "acknowledged MPDU kept"
  forall l : link_t do
    forall s : sn_t do
      (lnk[l].sb[s] & dist(s, lnk[l].ws) < W & dist(s, ws) < HALF)
      -> ((row[s % W].valid & row[s % W].sn = s)
          | exists m : link_t do
              exists i : 0..RQ-1 do
                i < lnk[m].rqn & lnk[m].rq[i].verdict = KEEP & lnk[m].rq[i].sn = s
              end
            end)
    end
  end;

-- reg_ack of a BAR comes once ws has reached its SSN
invariant "BAR acknowledged after its move"
  bar = BAR_ACK -> bar_moved;

function drained() : boolean;
begin
  if oqn > 0 | far_valid | bar != BAR_IDLE then return false; end;
  for i : 0..W-1 do
    if row[i].valid then return false; end;
  end;
  for l : link_t do
    if lnk[l].rqn > 0 | lnk[l].parsing | lnk[l].busy then return false; end;
    if !isundefined(lnk[l].head) then
      if lnk[l].head != lnk[l].tail then return false; end;
      if pg[lnk[l].head].starts > 0 then return false; end;
    end;
  end;
  return true;
end;

-- Once the pool is quiet every internal step makes progress (records,
-- broadcasts and pages run out, a pending move and a BAR are made once,
-- ws otherwise only moves up to a stored SN, rel only up to ws), so every
-- quiet run ends. The checker is run with stuck-state
-- deadlock detection, and this rule is the only one enabled in a quiet
-- state that has drained, so a quiet state that cannot drain is reported.
rule "quiet and drained"
  quiet & drained()
==>
begin
end;
