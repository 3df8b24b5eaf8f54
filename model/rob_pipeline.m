-- Reorder buffer pipeline

const
  NL     : 2;      -- links, link N writes through lane N
  SNS    : 8;      -- sequence number space
  HALF   : 4;
  W      : 2;      -- window and descriptor rows
  DBANKS : 1;      -- descriptor banks, row modulo DBANKS
  NP     : 3;      -- payload pages
  K      : 2;      -- words per page, one payload bank each
  LMAX   : 2;      -- MPDU of link N is N + 1 words long
  LOW    : 1;      -- store pressure below this many free pages
  SPREAD : 3;      -- a record's SN lies less than this ahead of ws
  TIMEOUT : true;  -- REORDER_TIMEOUT is not 0
  BARS   : true;   -- block-ack requests

type
  sn_t     : 0..SNS-1;
  link_t   : 0..NL-1;
  page_t   : 0..NP-1;
  word_t   : 0..K-1;
  len_t    : 1..LMAX;
  row_t    : 0..W-1;
  phase_t  : enum { IDLE, DESC, DATA };

  -- an MPDU: start address, length and a one-bit tag that tells it from
  -- the previous MPDU of its link
  mpdu_t : record
    link   : link_t;
    tag    : boolean;
    page   : page_t;
    word   : word_t;
    len    : len_t;
    stored : boolean;
  end;

  desc_t : record
    sn   : sn_t;
    mpdu : mpdu_t;
  end;

  cell_t : record
    link : link_t;
    tag  : boolean;
  end;

  page_rec_t : record
    owner  : link_t;
    next   : page_t;
    starts : 0..K;
    cell   : array [word_t] of cell_t;
  end;

  link_rec_t : record
    -- writer: tail page and words in it, chain head
    head    : page_t;
    tail    : page_t;
    fill    : 0..K;
    waiting : boolean;

    -- MPDU being written, MPDU parsed and waiting for its record
    cur     : mpdu_t;
    got     : 0..LMAX;
    tag     : boolean;
    ready   : mpdu_t;
    last    : page_t;

    -- safe page: partition output flop, top input flop
    safe_out : page_t;
    safe_in  : page_t;
  end;

  engine_t : record
    phase : phase_t;
    sn    : sn_t;
    mpdu  : mpdu_t;
    page  : page_t;
    word  : word_t;
    done  : 0..LMAX;
  end;

  check_t : record
    valid : boolean;
    sn    : sn_t;
    mpdu  : mpdu_t;
  end;

var
  lnk   : array [link_t] of link_rec_t;
  pg    : array [page_t] of page_rec_t;
  free  : array [page_t] of boolean;
  valid : array [row_t] of boolean;
  desc  : array [row_t] of desc_t;
  chk   : check_t;
  eng   : engine_t;
  ws    : sn_t;
  rel   : sn_t;
  quiet : boolean;
  done  : boolean;

  -- pending move of a far record, pending BAR, and a record in the check
  -- register that was handed over before the last move
  far_valid   : boolean;
  far_sn      : sn_t;
  bar_pending : boolean;
  bar_ssn     : sn_t;
  owed        : boolean;

function dist(a : sn_t; b : sn_t) : sn_t;
begin
  return (a + SNS - b) % SNS;
end;

function plus(a : sn_t; n : sn_t) : sn_t;
begin
  return (a + n) % SNS;
end;

function length(l : link_t) : len_t;
begin
  return l + 1;
end;

function free_count() : 0..NP;
var n : 0..NP;
begin
  n := 0;
  for p : page_t do
    if free[p] then n := n + 1; end;
  end;
  return n;
end;

-- the partition's safe page: oldest start without a taken record, else
-- the page of the last stored word
procedure safe_page(l : link_t; var p : page_t);
begin
  undefine p;
  if !isundefined(lnk[l].ready.link) then
    if lnk[l].ready.stored then p := lnk[l].ready.page; return; end;
  end;
  if lnk[l].got > 0 then
    if !isundefined(lnk[l].cur.page) then p := lnk[l].cur.page; return; end;
  end;
  if !isundefined(lnk[l].last) then p := lnk[l].last; end;
end;

-- page a writer takes: its tail, or the lowest free page not yet taken
-- by the other lane in this cycle
procedure pick(l : link_t; var other : page_t; var p : page_t);
begin
  undefine p;
  if lnk[l].fill < K then p := lnk[l].tail; return; end;
  for q : page_t do
    if isundefined(p) & free[q] then
      if isundefined(other) then
        p := q;
      elsif q != other then
        p := q;
      end;
    end;
  end;
end;

-- MPDU m has a word in page h
function covers(m : mpdu_t; h : page_t) : boolean;
var q : page_t;
    v : word_t;
begin
  if !m.stored then return false; end;
  q := m.page;
  v := m.word;
  for i := 1 to LMAX do
    if i <= m.len then
      if q = h then return true; end;
      if i < m.len then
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

-- the row of SN s holds s
function stored_at(s : sn_t) : boolean;
begin
  if !valid[s % W] then return false; end;
  return desc[s % W].sn = s;
end;

procedure clear_page(p : page_t);
begin
  undefine pg[p];
  pg[p].starts := 0;
  free[p] := true;
end;

-- Rotate every SN so that ws is 0, with the rows and their banks. SN
-- arithmetic is modulo SNS and the banks are alike, so this folds states
-- that differ only by an offset.
procedure rotate();
var b  : sn_t;
    v  : array [row_t] of boolean;
    dr : array [row_t] of desc_t;
begin
  b := ws;
  if b != 0 then
    for i : row_t do
      v[(i + SNS - b) % W] := valid[i];
      dr[(i + SNS - b) % W] := desc[i];
    end;
    valid := v;
    desc := dr;
    for i : row_t do
      if !isundefined(desc[i].sn) then desc[i].sn := dist(desc[i].sn, b); end;
    end;
    if !isundefined(chk.sn) then chk.sn := dist(chk.sn, b); end;
    if !isundefined(eng.sn) then eng.sn := dist(eng.sn, b); end;
    if far_valid then far_sn := dist(far_sn, b); end;
    if bar_pending then bar_ssn := dist(bar_ssn, b); end;
    rel := dist(rel, b);
    ws := 0;
  end;
end;

-- One core_clk cycle. Inputs: a decoded word offered on each lane, the
-- link whose parsed MPDU hands its record over (NL for none) with its SN
-- offset from ws, a BAR write, a hole skip the timer or pressure allows,
-- and the older lane when both lanes want one payload bank.
ruleset word0 : boolean; word1 : boolean; source : 0..NL; offset : 0..SPREAD-1;
        bar : boolean; skip : boolean; older : link_t do
  rule "cycle"
    (!quiet | (!bar & !done & (word0 -> lnk[0].waiting) & (word1 -> lnk[NL-1].waiting)))
    & (lnk[0].waiting -> word0)
    & (word0 -> isundefined(lnk[0].ready.link) | lnk[0].got + 1 < length(0))
    & (NL = 1 -> !word1 & older = 0)
    & (NL > 1 -> ((lnk[NL-1].waiting -> word1)
                  & (word1 -> isundefined(lnk[NL-1].ready.link) | lnk[NL-1].got + 1 < length(NL-1))))
    & (source < NL -> !isundefined(lnk[source].ready.link))
    & (source = NL -> offset = 0)
    & (!(word0 & word1) -> older = 0)
    & (skip -> (!stored_at(ws) & exists j : row_t do valid[j] end))
    & (bar -> BARS & !bar_pending)
  ==>
  var offer    : array [link_t] of boolean;
      target   : array [link_t] of page_t;
      bank     : array [link_t] of word_t;
      write    : array [link_t] of boolean;
      taken    : page_t;
      n_ws     : sn_t;
      n_rel    : sn_t;
      moved    : boolean;
      fence    : boolean;
      loaded   : boolean;
      n_far_valid : boolean;
      n_far_sn : sn_t;
      at_ws    : boolean;
      later    : array [row_t] of boolean;
      d        : sn_t;
      r        : row_t;
      desc_bus : boolean;
      n_chk    : check_t;
      n_eng    : engine_t;
      n_valid  : array [row_t] of boolean;
      starts_up   : array [page_t] of 0..2;
      starts_down : array [page_t] of 0..2;
      p        : page_t;
      h        : page_t;
      stall    : boolean;
      safe     : page_t;
  begin
    offer[0] := word0;
    if NL > 1 then offer[NL-1] := word1; end;
    -- rows of this cycle that hold ws and the SNs after it
    at_ws := stored_at(ws);
    for j : row_t do later[j] := stored_at(plus(ws, j)); end;

    n_ws := ws;
    n_rel := rel;
    moved := false;
    fence := false;
    loaded := false;
    n_far_valid := far_valid;
    undefine n_far_sn;
    if far_valid then n_far_sn := far_sn; end;
    n_chk := chk;
    n_eng := eng;
    n_valid := valid;
    desc_bus := false;
    for q : page_t do starts_up[q] := 0; starts_down[q] := 0; end;

    -- payload write addresses, older lane first
    undefine taken;
    for i := 0 to NL-1 do
      alias l : (older + i) % NL do
        write[l] := false;
        undefine target[l];
        undefine bank[l];
        if offer[l] then
          pick(l, taken, target[l]);
          if !isundefined(target[l]) then
            if lnk[l].fill < K then bank[l] := lnk[l].fill; else bank[l] := 0; end;
            write[l] := true;
            if lnk[l].fill = K then taken := target[l]; end;
          end;
        end;
      end;
    end;

    -- a writer that loses its bank to the older writer waits a cycle
    if NL > 1 then
      if write[0] & write[NL-1] then
        if bank[0] = bank[NL-1] then
          write[(older + 1) % NL] := false;
        end;
      end;
    end;
    if NL > 1 then
      if write[0] & write[NL-1] then
        assert bank[0] != bank[NL-1] "payload bank written twice in one cycle";
      end;
    end;

    -- record check against this cycle's ws, rel and valid bits; the row
    -- write happens at the end of the cycle
    if chk.valid then
      d := dist(chk.sn, ws);
      r := chk.sn % W;
      n_chk.valid := false;
      undefine n_chk.sn;
      undefine n_chk.mpdu;
      if d >= W & d < HALF then
        -- beyond the window end: drop it and hold its move, unless the
        -- pending move lies further ahead
        if !far_valid | (dist(chk.sn, far_sn) > 0 & dist(chk.sn, far_sn) < HALF) then
          n_far_valid := true;
          n_far_sn := chk.sn;
          loaded := true;
        end;
        starts_down[chk.mpdu.page] := starts_down[chk.mpdu.page] + 1;
      elsif dist(chk.sn, rel) >= W then
        -- passed by rel, or far
        starts_down[chk.mpdu.page] := starts_down[chk.mpdu.page] + 1;
      elsif valid[r] then
        if desc[r].sn != chk.sn then
          error "descriptor row overwritten while in use";
        end;
        starts_down[chk.mpdu.page] := starts_down[chk.mpdu.page] + 1;
      else
        n_valid[r] := true;
        desc[r].sn := chk.sn;
        desc[r].mpdu := chk.mpdu;
        desc_bus := true;
      end;
      if dist(chk.sn, rel) < W then
        assert n_valid[r] & desc[r].sn = chk.sn "acknowledged MPDU dropped";
      end;
    end;

    -- release engine: walk rel up to ws, read the descriptor, then the words
    switch eng.phase
    case IDLE:
      if rel != ws then
        r := rel % W;
        if valid[r] then
          n_eng.phase := DESC;
          n_eng.sn := rel;
          n_eng.mpdu := desc[r].mpdu;
        elsif !owed then
          -- pass an SN that was never stored
          if chk.valid then
            assert chk.sn != rel "release walk passes an acknowledged MPDU";
          end;
          n_rel := plus(rel, 1);
        end;
      end;
    case DESC:
      -- the row stays valid, and rel stays, until its read is granted
      r := eng.sn % W;
      if desc_bus & (chk.sn % W) % DBANKS = r % DBANKS then
        -- the record write has the bank this cycle
      else
        if desc[r].sn != eng.sn then
          error "release read the descriptor of another SN";
        end;
        if desc_bus then
          assert (chk.sn % W) % DBANKS != r % DBANKS "descriptor bank read and written in one cycle";
        end;
        n_valid[r] := false;
        n_rel := plus(rel, 1);
        n_eng.phase := DATA;
        n_eng.mpdu := desc[r].mpdu;
        n_eng.page := desc[r].mpdu.page;
        n_eng.word := desc[r].mpdu.word;
        n_eng.done := 0;

        -- nothing reads a row that is not valid, so forget its contents
        undefine desc[r];
      end;
    case DATA:
      stall := false;
      for l : link_t do
        if write[l] then
          if bank[l] = eng.word then stall := true; end;
        end;
      end;
      if !stall then
        for l : link_t do
          if write[l] then
            assert bank[l] != eng.word "payload bank read and written in one cycle";
          end;
        end;
        if free[eng.page] then error "MPDU read from a free page"; end;
        if pg[eng.page].owner != eng.mpdu.link then
          error "MPDU read from a page of another link";
        end;
        if isundefined(pg[eng.page].cell[eng.word].link) then
          error "MPDU read from an unwritten word";
        end;
        if pg[eng.page].cell[eng.word].link != eng.mpdu.link
           | pg[eng.page].cell[eng.word].tag != eng.mpdu.tag then
          error "released data is not the stored MPDU";
        end;
        undefine pg[eng.page].cell[eng.word];
        if eng.done + 1 = eng.mpdu.len then
          starts_down[eng.mpdu.page] := starts_down[eng.mpdu.page] + 1;
          undefine n_eng;
          n_eng.phase := IDLE;
        else
          n_eng.done := eng.done + 1;
          if eng.word + 1 < K then
            n_eng.word := eng.word + 1;
          else
            n_eng.page := pg[eng.page].next;
            n_eng.word := 0;
          end;
        end;
      end;
    end;

    -- window: a record's pending move, then a BAR, then a hole skip, then
    -- the in-order advance, one move a cycle
    if far_valid & dist(plus(far_sn, SNS - (W - 1)), rel) < HALF then
      n_ws := plus(far_sn, SNS - (W - 1));
      moved := true;
      fence := true;
      if !loaded then
        n_far_valid := false;
        undefine n_far_sn;
      end;
    end;
    if bar_pending then
      d := dist(bar_ssn, ws);
      if d = 0 | d >= HALF then
        -- passed by ws: acknowledged without a move
        bar_pending := false;
      elsif !moved & dist(bar_ssn, rel) < HALF then
        n_ws := bar_ssn;
        moved := true;
        fence := true;
        bar_pending := false;
      end;
      if !bar_pending then undefine bar_ssn; end;
    end;
    if bar then
      bar_pending := true;
      bar_ssn := plus(ws, HALF - 1);
    end;
    if skip & !moved & !at_ws
       & !(chk.valid & chk.sn = ws)
       & (TIMEOUT | free_count() < LOW)
       & dist(plus(ws, 1), rel) < HALF then
      for j := 1 to W-1 do
        if !moved & later[j] then
          n_ws := plus(ws, j);
          moved := true;
          fence := true;
        end;
      end;
    end;
    if !moved & at_ws & dist(plus(ws, 1), rel) < HALF then
      n_ws := plus(ws, 1);
      moved := true;
    end;

    -- record hand-over into the check register; its start is counted on
    -- its page from this cycle, so that the safe page may pass it
    if source < NL & !n_chk.valid then
      if lnk[source].ready.stored then
        n_chk.valid := true;
        n_chk.sn := plus(ws, offset);
        n_chk.mpdu := lnk[source].ready;
        starts_up[lnk[source].ready.page] := starts_up[lnk[source].ready.page] + 1;
      end;
      undefine lnk[source].ready;
    end;

    -- a record handed over in the cycle of a move was scored against the
    -- old ws, so the walk waits for its check
    owed := fence & n_chk.valid;

    -- payload writes and page chains
    for l : link_t do
      lnk[l].waiting := false;
      if offer[l] then
        if write[l] then
          p := target[l];
          if lnk[l].fill = K then
            free[p] := false;
            pg[p].owner := l;
            pg[p].starts := 0;
            if isundefined(lnk[l].tail) then
              lnk[l].head := p;
            else
              pg[lnk[l].tail].next := p;
            end;
            lnk[l].tail := p;
            lnk[l].fill := 0;
          end;
          if !isundefined(pg[p].cell[lnk[l].fill].link) then
            error "payload word written twice";
          end;
          pg[p].cell[lnk[l].fill].link := l;
          pg[p].cell[lnk[l].fill].tag := lnk[l].tag;
          if lnk[l].got = 0 then
            lnk[l].cur.link := l;
            lnk[l].cur.tag := lnk[l].tag;
            lnk[l].cur.page := p;
            lnk[l].cur.word := lnk[l].fill;
            lnk[l].cur.len := length(l);
            lnk[l].cur.stored := true;
          end;
          lnk[l].last := p;
          lnk[l].fill := lnk[l].fill + 1;
        elsif isundefined(target[l]) then
          -- no free page: the word is not stored
          if lnk[l].got = 0 then
            lnk[l].cur.link := l;
            lnk[l].cur.tag := lnk[l].tag;
            lnk[l].cur.len := length(l);
          end;
          lnk[l].cur.stored := false;
        else
          lnk[l].waiting := true;
        end;
        if !lnk[l].waiting then
          lnk[l].got := lnk[l].got + 1;
          if lnk[l].got = length(l) then
            assert isundefined(lnk[l].ready.link) "parsed MPDU overwritten";
            lnk[l].ready := lnk[l].cur;
            undefine lnk[l].cur;
            lnk[l].got := 0;
            lnk[l].tag := !lnk[l].tag;
          end;
        end;
      elsif quiet & lnk[l].got > 0 then
        -- the PPDU ended inside the MPDU: truncated, no record
        undefine lnk[l].cur;
        lnk[l].got := 0;
        lnk[l].tag := !lnk[l].tag;
      end;
    end;

    -- free the head page of each chain that nothing still needs
    for l : link_t do
      undefine h;
      if !isundefined(lnk[l].head) then h := lnk[l].head; end;
      if !isundefined(h) then
        if pg[h].starts = 0 & starts_up[h] = 0 & h != lnk[l].tail
           & !isundefined(lnk[l].safe_in) then
          if lnk[l].safe_in != h then
            for i : row_t do
              if n_valid[i] then
                assert !covers(desc[i].mpdu, h) "page freed under a stored MPDU";
              end;
            end;
            if chk.valid then
              assert !covers(chk.mpdu, h) "page freed under a record being checked";
            end;
            if !isundefined(lnk[l].ready.link) then
              assert !covers(lnk[l].ready, h) "page freed before its record was taken";
            end;
            if lnk[l].got > 0 then
              assert !covers(lnk[l].cur, h) "page freed under the MPDU being written";
            end;
            if eng.phase = DATA then
              assert eng.page != h "page freed during its release";
            end;
            if n_eng.phase = DATA then
              assert !covers(n_eng.mpdu, h) "page freed under the MPDU being released";
            end;
            lnk[l].head := pg[h].next;
            clear_page(h);
          end;
        end;
      end;
    end;

    -- page counts
    for q : page_t do
      if !free[q] then
        pg[q].starts := pg[q].starts + starts_up[q] - starts_down[q];
      end;
    end;

    -- safe page through two flops
    for l : link_t do
      undefine lnk[l].safe_in;
      if !isundefined(lnk[l].safe_out) then lnk[l].safe_in := lnk[l].safe_out; end;
      safe_page(l, safe);
      undefine lnk[l].safe_out;
      if !isundefined(safe) then lnk[l].safe_out := safe; end;
    end;

    -- drop a pending move that no longer lies beyond the window end
    if n_far_valid then
      d := dist(n_far_sn, n_ws);
      if d < W | d >= HALF then
        n_far_valid := false;
        undefine n_far_sn;
      end;
    end;

    valid := n_valid;
    chk := n_chk;
    eng := n_eng;
    ws := n_ws;
    rel := n_rel;
    far_valid := n_far_valid;
    undefine far_sn;
    if n_far_valid then far_sn := n_far_sn; end;
    rotate();
  end;
end;

rule "pool goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

function drained() : boolean;
begin
  if chk.valid | eng.phase != IDLE | rel != ws | far_valid | bar_pending then return false; end;
  for i : row_t do
    if valid[i] then return false; end;
  end;
  for l : link_t do
    if !isundefined(lnk[l].ready.link) | lnk[l].got > 0 | lnk[l].waiting then return false; end;
    if !isundefined(lnk[l].head) then
      if lnk[l].head != lnk[l].tail then return false; end;
      if pg[lnk[l].head].starts > 0 then return false; end;
    end;
  end;
  return true;
end;

-- A drained quiet state toggles done, so only a quiet state that cannot
-- drain stutters, which the checker reports as a deadlock.
rule "quiet and drained"
  quiet & drained()
==>
begin
  done := !done;
end;

startstate "reset"
begin
  undefine lnk;
  undefine pg;
  undefine desc;
  undefine chk;
  undefine eng;
  for p : page_t do clear_page(p); end;
  for i : row_t do valid[i] := false; end;
  for l : link_t do
    lnk[l].fill := K;
    lnk[l].waiting := false;
    lnk[l].got := 0;
    lnk[l].tag := false;
  end;
  chk.valid := false;
  eng.phase := IDLE;
  ws := 0;
  rel := 0;
  quiet := false;
  done := false;
  far_valid := false;
  undefine far_sn;
  bar_pending := false;
  undefine bar_ssn;
  owed := false;
end;

-- Properties

invariant "page ownership"
  forall p : page_t do
    free[p] -> isundefined(pg[p].owner)
  end
  & forall l : link_t do
      !isundefined(lnk[l].head) -> (!free[lnk[l].head] & pg[lnk[l].head].owner = l)
    end;

function chain_ok() : boolean;
var p    : page_t;
    seen : array [page_t] of boolean;
    ok   : boolean;
begin
  for q : page_t do seen[q] := false; end;
  for l : link_t do
    if !isundefined(lnk[l].head) then
      p := lnk[l].head;
      ok := false;
      for n := 1 to NP do
        if !ok then
          if seen[p] | free[p] then return false; end;
          if pg[p].owner != l then return false; end;
          seen[p] := true;
          if p = lnk[l].tail then
            ok := true;
          else
            if isundefined(pg[p].next) then return false; end;
            p := pg[p].next;
          end;
        end;
      end;
      if !ok then return false; end;
    end;
  end;
  for q : page_t do
    if !seen[q] & !free[q] then return false; end;
  end;
  return true;
end;

invariant "chains are disjoint and cover every owned page"
  chain_ok();

function pending(p : page_t) : 0..W+2;
var n : 0..W+2;
begin
  n := 0;
  for i : row_t do
    if valid[i] then
      if desc[i].mpdu.page = p then n := n + 1; end;
    end;
  end;
  if eng.phase = DATA then
    if eng.mpdu.page = p then n := n + 1; end;
  end;
  if chk.valid then
    if chk.mpdu.page = p then n := n + 1; end;
  end;
  return n;
end;

invariant "page start counts"
  forall p : page_t do
    !free[p] -> pg[p].starts = pending(p)
  end;

invariant "valid rows hold SNs from rel on"
  forall i : row_t do
    valid[i] -> (desc[i].sn % W = i & dist(desc[i].sn, rel) < W)
  end;

invariant "rel never passes ws"
  dist(ws, rel) < HALF;
