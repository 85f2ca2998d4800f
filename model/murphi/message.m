-- two quads: A holds router A0, B holds routers B0 and B1
-- routers 0 A0, 1 B0, 2 B1
-- wires 0 A0-B0, 1 B0-B1 (inner link of quad B), 2 A0-B1
-- directed links 0 A0->B0, 1 B0->B1, 2 A0->B1, 3 B0->A0
-- packets 1 and 2 are one flow from the network interface at A0 to B1,
-- packet 3 goes from the network interface at B0 to B1

-- each switch set to 0 restores the rule as first written
const
  COUNT_DROPPED_HEAD: 1;
  NO_CREDITS_FROM_DEAD_INPUT: 1;
  IGNORE_CREDITS_ON_DEAD_OUTPUT: 1;
  OPEN_PACKET_BUSY: 1;

  DEPTH: 1;
  NPACKET: 3;
  MAXFAULT: 2;

  HEAD: 0;
  TAIL: 1;
  ABORT: 2;

  IDLE: 0;
  ROUTED: 1;
  DISCARD: 2;

  PENDING: 0;
  INFLIGHT: 1;
  DELIVERED: 2;
  ABORTED: 3;
  DISCARDED: 4;

  UNWRITTEN: 0;
  UNREACHABLE: 1;
  LOCAL: 2;
  A0_BOTH: 3;
  A0_VIA_B0: 4;
  A0_DIRECT: 5;
  B0_DIRECT: 6;
  B0_UTURN: 7;

  NONE: 5;
  EJECT: 4;

  FW_IDLE: 0;
  FW_PREWAIT: 1;
  FW_WRITE: 2;
  FW_ADVANCE: 3;
  FW_DRAINWAIT: 4;
  FW_CLEAR: 5;

type
  RouterId: 0..2;
  QuadId: 0..1;
  WireId: 0..2;
  EndId: 0..1;
  LinkId: 0..3;
  InPort: 0..5;
  OutPort: 0..4;
  PortOrNone: 0..5;
  SetId: 0..1;
  PacketId: 1..NPACKET;
  Kind: 0..2;
  Count: 0..DEPTH;
  Entry: 0..7;

  Flit: record
    packet: PacketId;
    kind: Kind;
  end;

  InputVc: record
    queue: array [0..DEPTH-1] of Flit;
    count: Count;
    mode: 0..2;
    out: OutPort;
    outset: SetId;
    open: boolean;
    openpacket: PacketId;
    abortpending: boolean;
  end;

  OutputVc: record
    busy: boolean;
    owner: InPort;
    ownerset: SetId;
    headsent: boolean;
    packet: PacketId;
    credits: Count;
  end;

  Packet: record
    status: 0..4;
    epoch: SetId;
    injectepoch: SetId;
    affected: boolean;
  end;

  Interface: record
    next: 0..NPACKET+1;
    last: 0..NPACKET;
    sending: boolean;
    epoch: SetId;
  end;

var
  ivc: array [InPort] of array [SetId] of InputVc;
  ovc: array [OutPort] of array [SetId] of OutputVc;
  table: array [RouterId] of array [SetId] of Entry;
  packet: array [PacketId] of Packet;
  ni: array [0..1] of Interface;
  ejectopen: boolean;
  ejectpacket: PacketId;

  wiredead: array [WireId] of boolean;
  portdead: array [WireId] of array [EndId] of boolean;
  faults: 0..MAXFAULT;

  epoch: array [QuadId] of SetId;
  draining: array [QuadId] of boolean;
  sticky: array [QuadId] of boolean;

  fw: 0..5;
  fwepoch: SetId;
  fwread: QuadId;
  fwdirty: boolean;
  fwclean: 0..2;
  fwdone: array [QuadId] of boolean;
  fwcover: array [WireId] of boolean;
  fwpending: array [WireId] of boolean;
  settled: boolean;

-- topology

function QuadOf(r: RouterId): QuadId;
begin
  if r = 0 then return 0; else return 1; endif;
end;

function WireOf(l: LinkId): WireId;
begin
  if l = 0 then return 0;
  elsif l = 1 then return 1;
  elsif l = 2 then return 2;
  else return 0;
  endif;
end;

function SourceEnd(l: LinkId): EndId;
begin
  if l = 3 then return 1; else return 0; endif;
end;

function SinkEnd(l: LinkId): EndId;
begin
  if l = 3 then return 0; else return 1; endif;
end;

function InRouter(i: InPort): RouterId;
begin
  switch i
  case 0: return 1;
  case 1: return 2;
  case 2: return 2;
  case 3: return 0;
  case 4: return 0;
  else return 1;
  endswitch;
end;

function OutRouter(o: OutPort): RouterId;
begin
  switch o
  case 0: return 0;
  case 1: return 1;
  case 2: return 0;
  case 3: return 1;
  else return 2;
  endswitch;
end;

function OutDead(o: OutPort): boolean;
begin
  if o = EJECT then return false; endif;
  return portdead[WireOf(o)][SourceEnd(o)];
end;

function InDead(i: InPort): boolean;
begin
  if i >= 4 then return false; endif;
  return portdead[WireOf(i)][SinkEnd(i)];
end;

-- route tables

function FirstPort(e: Entry): PortOrNone;
begin
  switch e
  case A0_BOTH: return 0;
  case A0_VIA_B0: return 0;
  case A0_DIRECT: return 2;
  case B0_DIRECT: return 1;
  case B0_UTURN: return 3;
  else return NONE;
  endswitch;
end;

function SecondPort(e: Entry): PortOrNone;
begin
  if e = A0_BOTH then return 2; else return NONE; endif;
end;

function Compute(r: RouterId; var dead: array [WireId] of boolean): Entry;
begin
  if r = 0 then
    if !dead[0] & !dead[1] & !dead[2] then return A0_BOTH;
    elsif !dead[0] & !dead[1] then return A0_VIA_B0;
    elsif !dead[2] then return A0_DIRECT;
    else return UNREACHABLE;
    endif;
  elsif r = 1 then
    if !dead[1] then return B0_DIRECT;
    elsif !dead[0] & !dead[2] then return B0_UTURN;
    else return UNREACHABLE;
    endif;
  else
    return LOCAL;
  endif;
end;

-- first live port of an entry, NONE when every listed port is dead
function LivePort(e: Entry): PortOrNone;
var p: PortOrNone;
begin
  p := FirstPort(e);
  if p != NONE then
    if !OutDead(p) then return p; endif;
  endif;
  p := SecondPort(e);
  if p != NONE then
    if !OutDead(p) then return p; endif;
  endif;
  return NONE;
end;

function AnyDead(e: Entry): boolean;
var p: PortOrNone;
begin
  p := FirstPort(e);
  if p != NONE then
    if OutDead(p) then return true; endif;
  endif;
  p := SecondPort(e);
  if p != NONE then
    if OutDead(p) then return true; endif;
  endif;
  return false;
end;

-- set occupancy as the epoch tracker reports it

function RouterBusy(r: RouterId; s: SetId): boolean;
begin
  for i: InPort do
    if InRouter(i) = r then
      if ivc[i][s].count > 0 | ivc[i][s].abortpending then return true; endif;
      if OPEN_PACKET_BUSY = 1 & ivc[i][s].open then return true; endif;
    endif;
  endfor;
  for o: OutPort do
    if OutRouter(o) = r then
      if o = EJECT then
        if ovc[o][0].busy then
          if packet[ovc[o][0].packet].epoch = s then return true; endif;
        endif;
      elsif !OutDead(o) then
        if ovc[o][s].busy | ovc[o][s].credits < DEPTH then return true; endif;
      endif;
    endif;
  endfor;
  return false;
end;

function Occupied(q: QuadId; s: SetId): boolean;
begin
  for r: RouterId do
    if QuadOf(r) = q then
      if RouterBusy(r, s) then return true; endif;
    endif;
  endfor;
  for n: 0..1 do
    if n = q & ni[n].sending then
      if ni[n].epoch = s then return true; endif;
    endif;
  endfor;
  return false;
end;

procedure UpdateSticky();
begin
  for q: QuadId do
    if Occupied(q, 1 - epoch[q]) then sticky[q] := true; endif;
  endfor;
end;

-- packet accounting

procedure Finish(p: PacketId; status: 0..4);
begin
  if packet[p].status != INFLIGHT then
    error "packet counted twice";
  endif;
  packet[p].status := status;
end;

-- queues

procedure Push(var v: InputVc; p: PacketId; k: Kind);
begin
  if v.count = DEPTH then
    error "flit arrived without a credit";
  endif;
  v.queue[v.count].packet := p;
  v.queue[v.count].kind := k;
  v.count := v.count + 1;
end;

procedure ReturnCredit(i: InPort; s: SetId);
begin
  if i >= 4 then return; endif;
  if NO_CREDITS_FROM_DEAD_INPUT = 1 & InDead(i) then return; endif;
  if IGNORE_CREDITS_ON_DEAD_OUTPUT = 1 & OutDead(i) then return; endif;
  if ovc[i][s].credits = DEPTH then
    if OutDead(i) then
      error "credit returned to a dead port that already reloaded its counters";
    else
      error "credit returned above the receiver depth";
    endif;
  endif;
  ovc[i][s].credits := ovc[i][s].credits + 1;
end;

procedure Pop(i: InPort; s: SetId);
begin
  for k: 0..DEPTH-1 do
    if k + 1 < ivc[i][s].count then
      ivc[i][s].queue[k] := ivc[i][s].queue[k + 1];
    endif;
  endfor;
  ivc[i][s].count := ivc[i][s].count - 1;
  undefine ivc[i][s].queue[ivc[i][s].count];
  ReturnCredit(i, s);
end;

-- a flit arriving at the receiving end of link l on VC s
procedure Arrive(l: LinkId; s: SetId; p: PacketId; k: Kind);
begin
  if InDead(l) then
    packet[p].affected := true;
    if k = HEAD then
      if COUNT_DROPPED_HEAD = 0 then
        error "head dropped by a dead receiver: packet lost and never counted";
      endif;
      Finish(p, DISCARDED);
    endif;
    return;
  endif;
  if k = HEAD then
    if ivc[l][s].open then error "head arrived inside an open packet"; endif;
    ivc[l][s].open := true;
    ivc[l][s].openpacket := p;
  else
    if !ivc[l][s].open then error "tail arrived with no open packet"; endif;
    if ivc[l][s].openpacket != p then error "tail of another packet arrived"; endif;
    ivc[l][s].open := false;
    undefine ivc[l][s].openpacket;
  endif;
  Push(ivc[l][s], p, k);
end;

procedure Eject(p: PacketId; k: Kind);
begin
  if k = HEAD then
    if ejectopen then error "ejection interleaved two packets"; endif;
    ejectopen := true;
    ejectpacket := p;
    return;
  endif;
  if !ejectopen then error "tail ejected with no open packet"; endif;
  if ejectpacket != p then error "tail of another packet ejected"; endif;
  ejectopen := false;
  undefine ejectpacket;
  if k = ABORT then
    Finish(p, ABORTED);
    return;
  endif;

  -- order inside one flow and one epoch, unless a fault touched either packet
  if p = 2 & packet[1].status = INFLIGHT then
    if packet[1].injectepoch = packet[2].injectepoch & !packet[1].affected & !packet[2].affected then
      error "packets of one flow delivered out of order";
    endif;
  endif;
  Finish(p, DELIVERED);
end;

-- route decode and output VC allocation

procedure Grant(i: InPort; s: SetId; o: OutPort; os: SetId);
begin
  ovc[o][os].busy := true;
  ovc[o][os].packet := ivc[i][s].queue[0].packet;
  ovc[o][os].owner := i;
  ovc[o][os].ownerset := s;
  ovc[o][os].headsent := false;
  ivc[i][s].mode := ROUTED;
  ivc[i][s].out := o;
  ivc[i][s].outset := os;
end;

procedure StartDiscard(i: InPort; s: SetId);
var p: PacketId;
begin
  p := ivc[i][s].queue[0].packet;
  Finish(p, DISCARDED);
  ivc[i][s].mode := DISCARD;
  Pop(i, s);
end;

-- false when the entry has no live port, so the caller decides
procedure Request(i: InPort; s: SetId; e: Entry; os: SetId; var handled: boolean);
var o: PortOrNone;
var p: PacketId;
begin
  p := ivc[i][s].queue[0].packet;
  handled := true;
  if e = UNREACHABLE then
    StartDiscard(i, s);
    return;
  endif;
  if e = LOCAL then
    if !ovc[EJECT][0].busy then
      packet[p].epoch := os;
      Grant(i, s, EJECT, 0);
    endif;
    return;
  endif;
  if AnyDead(e) then packet[p].affected := true; endif;
  o := LivePort(e);
  if o = NONE then
    handled := false;
    return;
  endif;
  if !ovc[o][os].busy then
    packet[p].epoch := os;
    Grant(i, s, o, os);
  endif;
end;

function CanSend(i: InPort; s: SetId): boolean;
begin
  if ivc[i][s].mode != ROUTED | ivc[i][s].count = 0 then return false; endif;
  if ivc[i][s].out = EJECT then return true; endif;
  return ovc[ivc[i][s].out][ivc[i][s].outset].credits > 0;
end;

ruleset i: InPort; s: SetId do
  rule "route head"
    ivc[i][s].mode = IDLE & ivc[i][s].count > 0
  ==>
  var r: RouterId;
  var q: QuadId;
  var e: Entry;
  var p: PacketId;
  var handled: boolean;
  begin
    if ivc[i][s].queue[0].kind != HEAD then
      error "body flit at the front of an idle VC";
    endif;
    r := InRouter(i);
    q := QuadOf(r);
    p := ivc[i][s].queue[0].packet;
    e := table[r][s];
    if e = UNWRITTEN then error "lookup in a table that was never written"; endif;
    Request(i, s, e, s, handled);
    if !handled then
      if draining[q] & s != epoch[q] then
        packet[p].affected := true;
        e := table[r][epoch[q]];
        if e = UNWRITTEN then error "promotion into a table that was never written"; endif;
        Request(i, s, e, epoch[q], handled);
        if !handled then StartDiscard(i, s); endif;
      elsif draining[q] then
        StartDiscard(i, s);
      endif;
    endif;
    UpdateSticky();
  end;

  rule "send flit"
    CanSend(i, s)
  ==>
  var o: OutPort;
  var os: SetId;
  var f: Flit;
  begin
    o := ivc[i][s].out;
    os := ivc[i][s].outset;
    if OutDead(o) then error "routed VC on a dead port"; endif;
    if !ovc[o][os].busy | ovc[o][os].owner != i | ovc[o][os].ownerset != s then
      error "flit sent on an output VC that another packet owns";
    endif;
    f := ivc[i][s].queue[0];
    if f.kind = HEAD & ovc[o][os].headsent then error "second head on one output VC"; endif;
    if f.kind != HEAD & !ovc[o][os].headsent then error "tail sent before its head"; endif;
    Pop(i, s);
    if o = EJECT then
      Eject(f.packet, f.kind);
    else
      ovc[o][os].credits := ovc[o][os].credits - 1;
      Arrive(o, os, f.packet, f.kind);
    endif;
    if f.kind = HEAD then
      ovc[o][os].headsent := true;
    else
      ovc[o][os].busy := false;
      undefine ovc[o][os].packet;
      undefine ovc[o][os].owner;
      undefine ovc[o][os].ownerset;
      ovc[o][os].headsent := false;
      ivc[i][s].mode := IDLE;
      undefine ivc[i][s].out;
      undefine ivc[i][s].outset;
    endif;
    UpdateSticky();
  end;

  rule "discard flit"
    ivc[i][s].mode = DISCARD & ivc[i][s].count > 0
  ==>
  var k: Kind;
  begin
    k := ivc[i][s].queue[0].kind;
    if k = HEAD then error "head inside a packet being discarded"; endif;
    Pop(i, s);
    ivc[i][s].mode := IDLE;
    UpdateSticky();
  end;

  rule "close open packet with abort"
    ivc[i][s].abortpending & ivc[i][s].count < DEPTH
  ==>
  begin
    Push(ivc[i][s], ivc[i][s].openpacket, ABORT);
    ivc[i][s].open := false;
    undefine ivc[i][s].openpacket;
    ivc[i][s].abortpending := false;
    UpdateSticky();
  end;
end;

-- network interfaces

ruleset n: 0..1 do
  rule "interface sends head"
    !ni[n].sending & ni[n].next <= ni[n].last &
    ivc[4 + n][epoch[n]].count < DEPTH & !ivc[4 + n][epoch[n]].open
  ==>
  var e: SetId;
  var i: InPort;
  var p: PacketId;
  begin
    e := epoch[n];
    i := 4 + n;
    p := ni[n].next;
    ivc[i][e].open := true;
    ivc[i][e].openpacket := p;
    Push(ivc[i][e], p, HEAD);
    packet[p].status := INFLIGHT;
    packet[p].epoch := e;
    packet[p].injectepoch := e;
    ni[n].sending := true;
    ni[n].epoch := e;
    UpdateSticky();
  end;

  rule "interface sends tail"
    ni[n].sending & ivc[4 + n][ni[n].epoch].count < DEPTH
  ==>
  var e: SetId;
  begin
    e := ni[n].epoch;
    Push(ivc[4 + n][e], ni[n].next, TAIL);
    ivc[4 + n][e].open := false;
    undefine ivc[4 + n][e].openpacket;
    ni[n].sending := false;
    undefine ni[n].epoch;
    ni[n].next := ni[n].next + 1;
    UpdateSticky();
  end;
end;

-- link faults

ruleset w: WireId do
  rule "wire fails"
    !wiredead[w] & faults < MAXFAULT
  ==>
  begin
    wiredead[w] := true;
    faults := faults + 1;
  end;
end;

procedure SeeDead(w: WireId; d: EndId);
var i: InPort;
var os: SetId;
begin
  portdead[w][d] := true;

  -- sending side
  for l: LinkId do
    if WireOf(l) = w & SourceEnd(l) = d then
      for s: SetId do
        if ovc[l][s].busy then
          i := ovc[l][s].owner;
          os := ovc[l][s].ownerset;
          if ovc[l][s].headsent then
            ivc[i][os].mode := DISCARD;
          else
            ivc[i][os].mode := IDLE;
          endif;
          packet[ovc[l][s].packet].affected := true;
          undefine ivc[i][os].out;
          undefine ivc[i][os].outset;
        endif;
        ovc[l][s].busy := false;
        undefine ovc[l][s].packet;
        undefine ovc[l][s].owner;
        undefine ovc[l][s].ownerset;
        ovc[l][s].headsent := false;
        ovc[l][s].credits := DEPTH;
      endfor;
    endif;
  endfor;

  -- receiving side
  for l: LinkId do
    if WireOf(l) = w & SinkEnd(l) = d then
      for s: SetId do
        if ivc[l][s].open then
          ivc[l][s].abortpending := true;
          packet[ivc[l][s].openpacket].affected := true;
        endif;
      endfor;
    endif;
  endfor;
end;

ruleset w: WireId; d: EndId do
  rule "end sees link fault"
    wiredead[w] & !portdead[w][d]
  ==>
  begin
    -- both routers of an inner link share one synchroniser
    if w = 1 then
      SeeDead(w, 0);
      SeeDead(w, 1);
    else
      SeeDead(w, d);
    endif;
    UpdateSticky();
  end;
end;

-- firmware

function Uncovered(): boolean;
begin
  for w: WireId do
    if (portdead[w][0] | portdead[w][1]) & !fwcover[w] then return true; endif;
  endfor;
  return false;
end;

rule "firmware starts repair"
  fw = FW_IDLE & Uncovered()
==>
begin
  fw := FW_PREWAIT;
  fwread := 0;
  fwdirty := false;
  fwclean := 0;
end;

-- a poll that finds the quad occupied changes nothing, so it is left out,
-- and a hang then shows as a state with no progress
rule "firmware reads status"
  (fw = FW_PREWAIT | fw = FW_DRAINWAIT) & !Occupied(fwread, 1 - epoch[fwread])
==>
var q: QuadId;
var busy: boolean;
begin
  q := fwread;
  busy := sticky[q] | Occupied(q, 1 - epoch[q]);
  sticky[q] := Occupied(q, 1 - epoch[q]);
  if busy then fwdirty := true; endif;
  if q = 0 then
    fwread := 1;
  else
    fwread := 0;
    if fwdirty then
      fwclean := 0;
    else
      fwclean := fwclean + 1;
    endif;
    fwdirty := false;
    if fwclean = 2 then
      fwclean := 0;
      for x: QuadId do fwdone[x] := false; endfor;
      if fw = FW_PREWAIT then
        for w: WireId do fwpending[w] := portdead[w][0] | portdead[w][1]; endfor;
        fw := FW_WRITE;
      else
        fw := FW_CLEAR;
      endif;
    endif;
  endif;
end;

ruleset q: QuadId do
  rule "firmware writes idle table"
    fw = FW_WRITE & !fwdone[q]
  ==>
  begin
    if draining[q] then error "table write refused: quad is draining"; endif;
    if epoch[q] != fwepoch then error "table write refused: idle table is current"; endif;
    for r: RouterId do
      if QuadOf(r) = q then
        table[r][1 - fwepoch] := Compute(r, fwpending);
      endif;
    endfor;
    fwdone[q] := true;
    if fwdone[0] & fwdone[1] then
      for x: QuadId do fwdone[x] := false; endfor;
      fw := FW_ADVANCE;
    endif;
  end;

  rule "firmware advances quad"
    fw = FW_ADVANCE & !fwdone[q]
  ==>
  begin
    if draining[q] then error "advance refused: quad is draining"; endif;
    epoch[q] := 1 - epoch[q];
    draining[q] := true;
    fwdone[q] := true;
    if fwdone[0] & fwdone[1] then
      fwepoch := 1 - fwepoch;
      fwcover := fwpending;
      fwread := 0;
      fwdirty := false;
      fwclean := 0;
      fw := FW_DRAINWAIT;
    endif;
    UpdateSticky();
  end;

  rule "firmware clears draining"
    fw = FW_CLEAR & !fwdone[q]
  ==>
  begin
    if Occupied(q, 1 - epoch[q]) then
      error "clearing draining refused after two clean rounds of reads";
    endif;
    draining[q] := false;
    fwdone[q] := true;
    if fwdone[0] & fwdone[1] then
      for x: QuadId do fwdone[x] := false; endfor;
      fw := FW_IDLE;
    endif;
  end;
end;

-- deadlock: every other state must have a move that changes it

rule "settled"
  fw = FW_IDLE & !draining[0] & !draining[1] &
  forall p: PacketId do packet[p].status >= DELIVERED end
==>
begin
  settled := !settled;
end;

startstate "after boot"
begin
  for i: InPort do
    for s: SetId do
      undefine ivc[i][s];
      ivc[i][s].count := 0;
      ivc[i][s].mode := IDLE;
      ivc[i][s].open := false;
      ivc[i][s].abortpending := false;
    endfor;
  endfor;
  for o: OutPort do
    for s: SetId do
      undefine ovc[o][s];
      ovc[o][s].busy := false;
      ovc[o][s].headsent := false;
      ovc[o][s].credits := DEPTH;
    endfor;
  endfor;
  for p: PacketId do
    undefine packet[p];
    packet[p].status := PENDING;
    packet[p].affected := false;
  endfor;

  ni[0].next := 1;
  ni[0].last := 2;
  ni[0].sending := false;
  undefine ni[0].epoch;
  ni[1].next := 3;
  ni[1].last := 3;
  ni[1].sending := false;
  undefine ni[1].epoch;
  ejectopen := false;
  undefine ejectpacket;

  for w: WireId do
    wiredead[w] := false;
    portdead[w][0] := false;
    portdead[w][1] := false;
    fwcover[w] := false;
    fwpending[w] := false;
  endfor;
  faults := 0;
  for r: RouterId do
    table[r][0] := Compute(r, fwcover);
    table[r][1] := UNWRITTEN;
  endfor;

  for q: QuadId do
    epoch[q] := 0;
    draining[q] := false;
    sticky[q] := false;
    fwdone[q] := false;
  endfor;
  fw := FW_IDLE;
  fwepoch := 0;
  fwread := 0;
  fwdirty := false;
  fwclean := 0;
  settled := false;
end;

-- ownership

invariant "one packet per output VC"
  forall o: OutPort do forall s: SetId do
    ovc[o][s].busy ->
      (ivc[ovc[o][s].owner][ovc[o][s].ownerset].mode = ROUTED &
       ivc[ovc[o][s].owner][ovc[o][s].ownerset].out = o &
       ivc[ovc[o][s].owner][ovc[o][s].ownerset].outset = s)
  end end;

invariant "routed VC owns its output VC"
  forall i: InPort do forall s: SetId do
    ivc[i][s].mode = ROUTED ->
      (ovc[ivc[i][s].out][ivc[i][s].outset].busy &
       ovc[ivc[i][s].out][ivc[i][s].outset].owner = i &
       ovc[ivc[i][s].out][ivc[i][s].outset].ownerset = s)
  end end;

-- credits

invariant "credits match flits downstream on a live link"
  forall l: LinkId do forall s: SetId do
    (!OutDead(l) & !InDead(l)) ->
      ovc[l][s].credits + ivc[l][s].count = DEPTH
  end end;

