#include "dome/balance.h"

#include <algorithm>
#include <atomic>
#include <cmath>
#include <exception>
#include <iomanip>
#include <limits>
#include <queue>
#include <set>
#include <sstream>
#include <stdexcept>
#include <system_error>
#include <thread>

namespace dome {

namespace {

const double kInfinity = std::numeric_limits<double>::infinity();
const double kDetourReach = 60.0;  // um of extra wire one detour may add
const double kDetourStep = 3.0;    // um between the lengths of two detours
const int kRouteOptions = 8;
// Sizes tried for the stage that drives a side's subtree, smallest first
const int kLastSizes = 2;
// Sizes tried either way for the repeater behind a new route
const int kOtherSizes = 3;
const int kPasses = 6;
const double kMergeTolerance = 0.5;  // ps at each corner
// A missing merge counts as moved once its residual changes by more than the
// rounding of the solution and correction files.
const double kSteadyMove = 0.05;
const double kRowGap = 4.1;          // um between two buffers on one horizontal track
// fF of capacitance worth one ps of added latency at the first corner. Every
// ps added low in a tree is paid again in stages at the merges above it.
const double kDelayWeight = 0.1;

double interpolate(const std::vector<double>& x, const std::vector<double>& y, double at) {
    if (x.size() == 1) return y[0];
    size_t i = 0;
    while (i + 2 < x.size() && at > x[i + 1]) ++i;
    double u = (at - x[i]) / (x[i + 1] - x[i]);
    return y[i] + u * (y[i + 1] - y[i]);
}

int indexOf(const Tree& tree, int graphNode) {
    for (size_t i = 0; i < tree.nodes.size(); ++i)
        if (tree.nodes[i].node == graphNode) return static_cast<int>(i);
    return -1;
}

std::atomic<int>& idleCores() {
    static std::atomic<int> idle{static_cast<int>(std::min(4u, std::max(1u, std::thread::hardware_concurrency()))) - 1};
    return idle;
}

}  // namespace

void takeCore() { --idleCores(); }

int takeCores(int wanted) {
    std::atomic<int>& idle = idleCores();
    int now = idle.load();
    while (true) {
        int taken = std::min(wanted, std::max(now, 0));
        if (taken == 0) return 0;
        if (idle.compare_exchange_weak(now, now - taken)) return taken;
    }
}

void giveCores(int count) { idleCores() += count; }

double corrected(const Anchors& anchors, int sink, const std::string& mode, int corner, double model) {
    auto found = anchors.find({sink, mode, corner});
    if (found == anchors.end()) return model;
    const Anchor& anchor = found->second;
    return anchor.measured + anchor.gain * (model - anchor.model);
}

// One setting of a side: the route of its longest wire between the merge
// point, its repeaters and its root, the stage sites used (nearest the root
// first) and a repeater given another size
struct Balancer::Setting {
    int upper = -1, lower = -1;  // graph nodes
    std::vector<int> path;
    std::vector<int> stages;
    std::vector<std::string> cells;
    std::vector<Placement> placements;
    double detour = 0;
    int resized = -1;  // graph node of a repeater given another size
    bool lowRatio = false;  // stages in the low-ratio cell
    int added = 0;          // stages ahead of the side's own, on a held side
    std::string resizedCell;
    Placement resizedPlacement;
};

struct Balancer::Side {
    int lower = -1;
    std::vector<Setting> settings;
    MergeSide merge;
    std::string names;
    std::vector<int> sinks;
    bool held = false;  // keeps its base cells and changes only the wire above the first
    Setting base;       // a held side's base stages, which stay
};

Balancer::Balancer(Engine& engine, Builder& builder, Trunk& trunk, const Anchors& anchors)
    : engine_(engine), builder_(builder), trunk_(trunk), problem_(engine.problem), anchors_(anchors) {}

// A mux tree is timed in the first mode that passes a clock through the mux.
std::string Balancer::timingMode(int t) const {
    const Tree& tree = trunk_.trees[t];
    std::vector<std::string> modes = modeNames(problem_);
    if (tree.sourceMux < 0) return modes.front();
    for (auto& mode : modes)
        if (muxSelection(problem_, mode).count(tree.sourceMux)) return mode;
    return modes.front();
}

std::string Balancer::sinkMode(int t, int sink) const {
    if (trunk_.trees[t].sourceMux >= 0) return timingMode(t);
    for (auto& mode : modeNames(problem_))
        for (auto& reach : problem_.reaches)
            if (reach.mode == mode && reach.sink == problem_.sinks[sink].name) return mode;
    return modeNames(problem_).front();
}

bool Balancer::relevant(int t, const TreeNode& node) const {
    if (node.sink >= 0) return true;
    if (node.mux < 0) return false;
    return balancedMuxInput(problem_, trunk_.trees[t].net, problem_.muxes[node.mux].instance + "/" + node.pin);
}

// Slew at the root of tree `t` and the mux input it is timed from
void Balancer::rootDrive(int t, const Tree& tree, double& slew, std::string& pin) const {
    pin.clear();
    slew = 30;
    if (tree.sourceMux >= 0) {
        auto selected = muxSelection(problem_, timingMode(t));
        auto found = selected.find(tree.sourceMux);
        pin = found != selected.end() ? found->second : problem_.muxes[tree.sourceMux].inputByClock.begin()->second;
    } else {
        slew = problem_.inputSlew(problem_.nets[tree.net].driver);
    }
}

void Balancer::timeTree(int t, const Tree& tree, std::vector<TreeTiming>& timing) const {
    double slew;
    std::string pin;
    rootDrive(t, tree, slew, pin);
    engine_.timeCorners(tree, slew, pin, timing);
}

double Balancer::loadLatency(int t, const TreeNode& node, int corner, double arrival, double slew) const {
    if (node.sink >= 0) {
        double model = arrival + engine_.models.insertion[corner][node.sink].delay(slew, true);
        // A mux tree is timed from its mux input, and its anchors hold the
        // whole latency from the port. The gain then applies to the whole
        // model, else two sinks of unequal gain differ by their gains times
        // the latency ahead of the mux.
        auto ahead = ahead_.find({t, node.sink});
        if (ahead != ahead_.end()) {
            double before = ahead->second[corner];
            return corrected(anchors_, node.sink, sinkMode(t, node.sink), corner, model + before) - before;
        }
        return corrected(anchors_, node.sink, sinkMode(t, node.sink), corner, model);
    }
    auto found = virtuals_.find({node.mux, node.pin});
    if (found == virtuals_.end()) return arrival;
    const Virtual& v = found->second;
    return v.offset[corner] + v.gain[corner] * (arrival + interpolate(v.slews, v.latency[corner], slew));
}

// Mean latency of the balanced loads at and below tree node `lower`, less the
// arrival at the merge point
bool Balancer::sideDelay(int t, const Tree& tree, const std::vector<TreeTiming>& timing, int merge, int lower,
                         std::vector<double>& delay) const {
    std::vector<int> loads, stack = {lower};
    while (!stack.empty()) {
        int at = stack.back();
        stack.pop_back();
        if (relevant(t, tree.nodes[at])) loads.push_back(at);
        for (int child : tree.nodes[at].children) stack.push_back(child);
    }
    if (loads.empty()) return false;
    delay.assign(timing.size(), 0);
    for (size_t k = 0; k < timing.size(); ++k) {
        double sum = 0;
        for (int i : loads)
            sum += loadLatency(t, tree.nodes[i], static_cast<int>(k), timing[k].rise[i], timing[k].riseSlew[i]);
        delay[k] = sum / loads.size() - timing[k].rise[merge];
    }
    return true;
}

// Paths from `upper` to `lower` over free track: the current one first, then
// longer ones through one waypoint, at least kDetourStep apart in length.
// A repeater at either end keeps its straight exit.
std::vector<std::vector<int>> Balancer::routeOptions(int upper, int lower, const std::vector<int>& current,
                                                     bool upperStraight, bool lowerStraight) {
    Graph& graph = engine_.graph;
    std::vector<int>& owner = builder_.owner;
    std::vector<std::vector<int>> result = {current};
    const int net = owner[upper];
    for (size_t i = 1; i + 1 < current.size(); ++i) owner[current[i]] = -1;

    auto length = [&](const std::vector<int>& path) {
        double total = 0;
        for (size_t i = 1; i < path.size(); ++i) total += graph.distanceAlong(path[i - 1], path[i]);
        return total;
    };
    double limit = length(current) + kDetourReach;

    auto search = [&](int source, int other, std::vector<double>& distance, std::vector<int>& previous) {
        distance.assign(graph.nodes.size(), kInfinity);
        previous.assign(graph.nodes.size(), -1);
        using Entry = std::pair<double, int>;
        std::priority_queue<Entry, std::vector<Entry>, std::greater<Entry>> heap;
        distance[source] = 0;
        heap.push({0, source});
        while (!heap.empty()) {
            auto [d, node] = heap.top();
            heap.pop();
            if (d > distance[node]) continue;
            if (node != source && (node == other || !builder_.passable(node))) continue;
            for (const Edge& edge : graph.adjacency[node]) {
                int next = edge.to;
                bool straight = node == upper ? upperStraight : node == lower && lowerStraight;
                if (node == source && straight && (edge.via || graph.nodes[next].track != graph.nodes[node].track))
                    continue;
                if (next != other && (owner[next] >= 0 || !builder_.passable(next))) continue;
                if (next == other && node == source) continue;
                double step = edge.length + (edge.via ? 1e-3 : 0);
                if (d + step < distance[next] - 1e-12 && d + step <= limit) {
                    distance[next] = d + step;
                    previous[next] = node;
                    heap.push({distance[next], next});
                }
            }
        }
    };
    std::vector<double> fromUpper, fromLower;
    std::vector<int> viaUpper, viaLower;
    search(upper, lower, fromUpper, viaUpper);
    search(lower, upper, fromLower, viaLower);

    struct Candidate {
        double length;
        std::vector<int> path;
    };
    std::vector<Candidate> candidates;
    std::vector<int> head, tail, seen(graph.nodes.size(), -1);
    for (size_t w = 0; w < graph.nodes.size(); ++w) {
        if (fromUpper[w] == kInfinity || fromLower[w] == kInfinity) continue;
        if (static_cast<int>(w) == upper || static_cast<int>(w) == lower) continue;
        if (fromUpper[w] + fromLower[w] > limit) continue;
        head.clear();
        tail.clear();
        for (int at = static_cast<int>(w); at >= 0; at = viaUpper[at]) head.push_back(at);
        std::reverse(head.begin(), head.end());
        for (int at = viaLower[w]; at >= 0; at = viaLower[at]) tail.push_back(at);
        if (head.front() != upper || tail.empty() || tail.back() != lower) continue;

        // Only a path that visits no node twice
        const int stamp = static_cast<int>(w);
        for (int n : head) seen[n] = stamp;
        bool simple = true;
        for (int n : tail) {
            if (seen[n] == stamp) {
                simple = false;
                break;
            }
            seen[n] = stamp;
        }
        if (!simple) continue;
        std::vector<int> path = head;
        path.insert(path.end(), tail.begin(), tail.end());
        double pathLength = length(path);
        candidates.push_back({pathLength, std::move(path)});
    }
    std::sort(candidates.begin(), candidates.end(), [](const Candidate& a, const Candidate& b) {
        if (std::fabs(a.length - b.length) > 1e-6) return a.length < b.length;
        return a.path < b.path;
    });
    double last = -kInfinity, now = length(current);
    for (auto& candidate : candidates) {
        if (static_cast<int>(result.size()) >= kRouteOptions) break;
        if (candidate.length < last + kDetourStep || std::fabs(candidate.length - now) < 0.5 * kDetourStep) continue;
        result.push_back(candidate.path);
        last = candidate.length;
    }
    for (size_t i = 1; i + 1 < current.size(); ++i) owner[current[i]] = net;
    return result;
}

namespace {

// The tree with one side set as `setting` says: the wire between `upper`
// and `lower` on `path`, and stages at `stages` anywhere between the merge
// point and the side's root `bottom`
Tree applySetting(const Tree& base, const Graph& graph, int merge, int bottom, int upper, int lower,
                  const std::vector<int>& path, const std::vector<int>& stages,
                  const std::vector<Placement>& placements, const std::vector<std::string>& cells) {
    int u = indexOf(base, upper), l = indexOf(base, lower);
    std::vector<int> current;
    for (int at = l; at >= 0; at = base.nodes[at].parent) {
        current.push_back(base.nodes[at].node);
        if (at == u) break;
    }
    std::reverse(current.begin(), current.end());
    Tree tree = current == path ? base : replacePath(base, graph, u, l, path);
    int top = indexOf(tree, merge);
    for (int at = tree.nodes[indexOf(tree, bottom)].parent; at >= 0 && at != top; at = tree.nodes[at].parent) {
        TreeNode& n = tree.nodes[at];
        if (n.stage) {
            n.buffer.clear();
            n.stage = false;
        }
    }
    for (size_t j = 0; j < stages.size(); ++j) {
        int at = indexOf(tree, stages[j]);
        if (at < 0) throw std::logic_error("stage site off its tree");
        TreeNode& n = tree.nodes[at];
        n.buffer = cells[j];
        n.stage = true;
        n.placement = placements[j];
    }
    return tree;
}

}  // namespace

// Builder::placeAt on a site map other than the builder's own
bool Balancer::placeOn(const SiteMap& sites, int node, const std::string& cell, Placement& placement) const {
    const Node& n = engine_.graph.nodes[node];
    bool vertical = engine_.graph.tracks[n.track].vertical;
    return sites.place(problem_, cell, n.x, n.rowY, vertical ? kDropReach : kDropReach - kDropOffset, placement);
}

// Runs `work` for every route, on this thread with the builder's sites and
// on helper threads with copies of them. An error is raised as the first
// route in order that failed would have raised it.
void Balancer::shareRoutes(size_t count, const std::function<void(size_t, SiteMap&, Engine::Trial&)>& work) {
    int helpers = count > 1 ? takeCores(static_cast<int>(count) - 1) : 0;
    if (helpers == 0) {
        for (size_t r = 0; r < count; ++r) work(r, builder_.sites, routeTrial_);
        return;
    }
    if (helperTrials_.size() < static_cast<size_t>(helpers)) helperTrials_.resize(helpers);
    std::vector<SiteMap> copies(helpers, builder_.sites);
    std::vector<std::exception_ptr> errors(count);
    std::atomic<size_t> next{0};
    auto run = [&](int slot) {
        SiteMap& sites = slot == 0 ? builder_.sites : copies[slot - 1];
        Engine::Trial& trial = slot == 0 ? routeTrial_ : helperTrials_[slot - 1];
        for (size_t r = next++; r < count; r = next++) {
            try {
                work(r, sites, trial);
            } catch (...) {
                errors[r] = std::current_exception();
            }
        }
    };
    std::vector<std::thread> threads;
    try {
        for (int slot = 1; slot <= helpers; ++slot) threads.emplace_back(run, slot);
    } catch (const std::system_error&) {
    }
    run(0);
    for (auto& thread : threads) thread.join();
    giveCores(helpers);
    for (auto& error : errors)
        if (error) std::rethrow_exception(error);
}

MergeRecord Balancer::sideRecord(int t, int mergeNode, const std::vector<Side>& sides) const {
    MergeRecord record;
    record.tree = t;
    record.node = mergeNode;
    for (auto& side : sides) {
        record.sides.push_back(side.names);
        record.sinks.push_back(side.sinks);
    }
    return record;
}

bool Balancer::balanceMergeAt(int t, int mergeNode, Visit visit, std::ostream& log) {
    Tree& tree = trunk_.trees[t];
    const Graph& graph = engine_.graph;
    const std::string& stageCell = builder_.stageCell().name;
    const double stageWidth = builder_.stageCell().width;
    int m = indexOf(tree, mergeNode);
    if (m < 0) return false;

    std::vector<std::string> sizes;
    for (auto& buffer : problem_.buffers) sizes.push_back(buffer.name);
    std::sort(sizes.begin(), sizes.end(), [&](const std::string& a, const std::string& b) {
        return engine_.models.cells[0].at(a)->pin(problem_.buffer(a)->input)->riseCap() <
               engine_.models.cells[0].at(b)->pin(problem_.buffer(b)->input)->riseCap();
    });

    // The tree as it is, kept for the trials on its repeaters
    double rootSlew;
    std::string rootPin;
    rootDrive(t, tree, rootSlew, rootPin);
    std::vector<TreeTiming> timing = engine_.timeBase(tree, rootSlew, rootPin, treeTrial_);
    double baseCap = timing[0].wireCap + timing[0].pinCap;
    // A setting may not raise any net's slew above the planned slew, or
    // above what it has now where it is over already. The ceiling is kept
    // per graph node and cleared on the way out, since a map lookup on every
    // trial tree took a tenth of the run.
    ceiling_.resize(engine_.graph.nodes.size(), 0.0);
    struct Clear {
        std::vector<double>& ceiling;
        std::vector<int> nodes;
        ~Clear() {
            for (int node : nodes) ceiling[node] = 0.0;
        }
    } clear{ceiling_, {}};
    for (auto& n : tree.nodes) clear.nodes.push_back(n.node);
    for (auto& corner : timing)
        for (size_t i = 0; i < tree.nodes.size(); ++i) {
            double& limit = ceiling_[tree.nodes[i].node];
            limit = std::max({limit, engine_.slewTarget, corner.maxSlew[i]});
        }
    auto legal = [&](const Tree& trial, const std::vector<TreeTiming>& trialTiming) {
        for (auto& corner : trialTiming) {
            if (corner.capViolation) return false;
            for (size_t i = 0; i < trial.nodes.size(); ++i) {
                double limit = ceiling_[trial.nodes[i].node];
                if (limit <= 0.0) limit = engine_.slewTarget;
                if (corner.maxSlew[i] > limit + 1e-9) return false;
            }
        }
        return true;
    };

    // Sides and their present settings
    std::vector<Side> sides;
    std::vector<Setting> present;
    std::vector<int> segmentBottom;
    for (int child : tree.nodes[m].children) {
        std::vector<int> segment;
        int at = child;
        while (true) {
            segment.push_back(at);
            const TreeNode& n = tree.nodes[at];
            if (n.sink >= 0 || n.mux >= 0 || n.children.size() != 1) break;
            at = n.children[0];
        }
        Side side;
        side.lower = tree.nodes[segment.back()].node;
        std::vector<double> delay;
        if (!sideDelay(t, tree, timing, m, segment.back(), delay)) continue;
        side.merge.delay = delay;
        // The detour goes on the longest wire between the merge point, the
        // side's repeaters and its root.
        std::vector<int> fixed = {m};
        for (int i : segment)
            if (i != segment.back() && !tree.nodes[i].buffer.empty() && !tree.nodes[i].stage) fixed.push_back(i);
        fixed.push_back(segment.back());
        int upper = m, lower = segment.back();
        double longest = -1;
        for (size_t f = 0; f + 1 < fixed.size(); ++f) {
            double length = 0;
            for (int at = fixed[f + 1]; at != fixed[f]; at = tree.nodes[at].parent) length += tree.nodes[at].length;
            if (length > longest) {
                longest = length;
                upper = fixed[f];
                lower = fixed[f + 1];
            }
        }
        Setting now;
        now.upper = tree.nodes[upper].node;
        now.lower = tree.nodes[lower].node;
        for (int i = lower; i >= 0; i = tree.nodes[i].parent) {
            now.path.push_back(tree.nodes[i].node);
            if (i == upper) break;
        }
        std::reverse(now.path.begin(), now.path.end());
        for (int i : segment)
            if (tree.nodes[i].stage) {
                now.stages.push_back(tree.nodes[i].node);
                now.cells.push_back(tree.nodes[i].buffer);
                now.placements.push_back(tree.nodes[i].placement);
            }

        // Loads below, for the log and the miss records
        std::vector<int> stack = {segment.back()};
        while (!stack.empty()) {
            int i = stack.back();
            stack.pop_back();
            const TreeNode& n = tree.nodes[i];
            if (n.sink >= 0) {
                side.names += (side.names.empty() ? "" : " ") + problem_.sinks[n.sink].name;
                side.sinks.push_back(n.sink);
            } else if (n.mux >= 0 && relevant(t, n)) {
                side.names += (side.names.empty() ? "" : " ") + problem_.muxes[n.mux].instance + "/" + n.pin;
                for (auto& other : trunk_.trees)
                    if (other.sourceMux == n.mux)
                        for (auto& below : other.nodes)
                            if (below.sink >= 0) side.sinks.push_back(below.sink);
            }
            for (int c : n.children) stack.push_back(c);
        }
        sides.push_back(side);
        present.push_back(now);
        segmentBottom.push_back(segment.back());
    }
    if (sides.size() < 2) return false;

    // Held sides in a retune of an incremental trunk
    auto keptOnly = [&](const Side& side) {
        if (keptSinks.empty() || side.sinks.empty()) return false;
        for (int sink : side.sinks)
            if (!keptSinks.count(sink)) return false;
        return true;
    };
    bool frozen = visit == Visit::retune && !keptSinks.empty();
    for (size_t s = 0; s < sides.size(); ++s) {
        Side& side = sides[s];
        for (int sink : side.sinks) side.held = side.held || (visit == Visit::retune && keptSinks.count(sink));
        frozen = frozen && keptOnly(side);
        if (!side.held) continue;

        // A held side keeps its base cells and its wire below the first of
        // them, the root of the sinks it keeps. Stages that this run put
        // above that cell may go again.
        int top = -1;
        for (int at = indexOf(tree, side.lower); at >= 0 && at != m; at = tree.nodes[at].parent)
            if ((!tree.nodes[at].buffer.empty() && baseCells.count(tree.nodes[at].node)) || tree.nodes[at].node == side.lower)
                top = at;
        Setting& now = present[s];
        for (size_t j = 0; j < now.stages.size(); ++j)
            if (baseCells.count(now.stages[j])) {
                side.base.stages.push_back(now.stages[j]);
                side.base.cells.push_back(now.cells[j]);
                side.base.placements.push_back(now.placements[j]);
            }
        now.upper = mergeNode;
        now.lower = tree.nodes[top].node;
        now.path.clear();
        for (int i = top; i >= 0; i = tree.nodes[i].parent) {
            now.path.push_back(tree.nodes[i].node);
            if (i == m) break;
        }
        std::reverse(now.path.begin(), now.path.end());
    }

    // A merge that still meets its tolerance is left alone once the first
    // pass has set it. A retune also leaves a merge whose miss is the one
    // the previous round balanced against, because searching it again on
    // the same figures would only move a trunk the timer agreed with.
    if (visit != Visit::balance) {
        bool met = true;
        for (size_t a = 0; a < sides.size(); ++a)
            for (size_t b = a + 1; b < sides.size(); ++b)
                for (size_t k = 0; k < sides[a].merge.delay.size(); ++k)
                    met = met && std::fabs(sides[a].merge.delay[k] - sides[b].merge.delay[k]) <= kMergeTolerance;
        MergeRecord record = sideRecord(t, mergeNode, sides);
        for (size_t k = 0; k < sides[0].merge.delay.size(); ++k)
            record.choice.residual.push_back(sides[0].merge.delay[k] - sides[1].merge.delay[k]);
        record.choice.met = met;
        bool steady = false;
        if (visit == Visit::retune && !met && before_) {
            auto prior = before_->find({t, mergeNode});
            if (prior != before_->end() && !prior->second.choice.met &&
                prior->second.choice.residual.size() == record.choice.residual.size()) {
                steady = true;
                for (size_t k = 0; k < record.choice.residual.size(); ++k)
                    steady = steady && std::fabs(record.choice.residual[k] - prior->second.choice.residual[k]) <= kSteadyMove;
            }
        }
        if (met || steady || frozen || visit == Visit::survey) {
            records[{t, mergeNode}] = record;
            return false;
        }
        if (visit == Visit::retune) {
            searched_.insert({t, mergeNode});
            const Node& at = graph.nodes[mergeNode];
            log << std::fixed << std::setprecision(3) << "  retune " << problem_.nets[tree.net].name << " merge at "
                << at.x << " " << at.y << std::setprecision(2) << ", residual";
            for (size_t k = 0; k < record.choice.residual.size(); ++k)
                log << " " << problem_.corners[k] << " " << record.choice.residual[k];
            log << std::defaultfloat << std::setprecision(6) << "\n";
        }
    }

    // Stage sites of the present settings are free while the others are tried.
    for (size_t s = 0; s < sides.size(); ++s)
        for (size_t j = 0; j < present[s].placements.size(); ++j)
            if (!sides[s].held || !baseCells.count(present[s].stages[j])) builder_.sites.release(present[s].placements[j]);

    // The routes offered to one side are closed to the sides after it, so
    // that no pair of settings puts two wires on one track.
    std::vector<int> held;
    struct Found {
        std::vector<Knob> knobs;
        std::vector<Setting> settings;
    };
    for (size_t s = 0; s < sides.size(); ++s) {
        Side& side = sides[s];
        const Setting& now = present[s];
        bool upperStraight = now.upper != mergeNode;
        bool lowerStraight = now.lower != side.lower;
        std::vector<std::vector<int>> routes = routeOptions(now.upper, now.lower, now.path, upperStraight, lowerStraight);
        for (auto& route : routes)
            for (size_t i = 1; i + 1 < route.size(); ++i)
                if (builder_.owner[route[i]] < 0) {
                    builder_.owner[route[i]] = tree.net;
                    held.push_back(route[i]);
                }
        double nowLength = 0;
        for (size_t i = 1; i < now.path.size(); ++i) nowLength += graph.distanceAlong(now.path[i - 1], now.path[i]);

        // A setting with the repeater at tree node `index` of `base` in
        // another size. Trial cells are laid on the tree in place and taken
        // off once it is timed, because copying a tree of a thousand nodes
        // for every trial cost more than timing it.
        auto resizedKnob = [&](Tree& base, Engine::Trial& baseTrial, const SiteMap& sites, int index,
                               const std::string& size, int top, int bottom, Setting setting, Knob knob, Found& found) {
            Placement placement;
            if (!placeOn(sites, base.nodes[index].node, size, placement)) return;
            TreeNode& trial = base.nodes[index];
            std::string cell = size;
            std::swap(trial.buffer, cell);
            std::swap(trial.placement, placement);
            const std::vector<TreeTiming>& trialTiming = engine_.timeTrial(base, {index}, baseTrial);
            std::swap(trial.buffer, cell);
            std::swap(trial.placement, placement);
            if (!legal(base, trialTiming)) return;
            std::vector<double> delay;
            sideDelay(t, base, trialTiming, top, bottom, delay);
            for (size_t k = 0; k < delay.size(); ++k) knob.delay.push_back(delay[k] - side.merge.delay[k]);
            knob.cap = trialTiming[0].wireCap + trialTiming[0].pinCap - baseCap;
            setting.resized = base.nodes[index].node;
            setting.resizedCell = size;
            setting.resizedPlacement = placement;
            found.knobs.push_back(knob);
            found.settings.push_back(setting);
        };

        // Every route starts from the same sites and leaves them as it found
        // them, so routes are tried side by side where cores are idle and
        // their settings taken in route order.
        std::vector<Found> found(routes.size());
        auto tryRoute = [&](size_t r, SiteMap& siteMap, Engine::Trial& routeTrial) {
            const std::vector<int>& path = routes[r];
            double length = 0;
            for (size_t i = 1; i < path.size(); ++i) length += graph.distanceAlong(path[i - 1], path[i]);

            // The tree on this route without stages, or with its own on a
            // held side
            Tree routed = side.held ? applySetting(tree, graph, mergeNode, side.lower, now.upper, now.lower, path,
                                                   side.base.stages, side.base.placements, side.base.cells)
                                    : applySetting(tree, graph, mergeNode, side.lower, now.upper, now.lower, path, {}, {}, {});
            engine_.timeBase(routed, rootSlew, rootPin, routeTrial);
            const int routedMerge = indexOf(routed, mergeNode), routedLower = indexOf(routed, side.lower);
            const int routedTop = side.held ? indexOf(routed, now.lower) : routedLower;

            // Straight drops between the merge point and the side's root,
            // nearest the root first
            std::vector<int> sites, siteIndex;
            std::vector<Placement> placements;
            for (int at = routed.nodes[routedTop].parent; at >= 0 && at != routedMerge; at = routed.nodes[at].parent) {
                if (static_cast<int>(sites.size()) >= engine_.rules.maxStages) break;
                const TreeNode& n = routed.nodes[at];
                const Node& node = graph.nodes[n.node];
                if (!n.buffer.empty() || !builder_.bufferSite(n.node) || n.children.size() != 1) continue;
                const TreeNode& child = routed.nodes[n.children[0]];
                const TreeNode& up = routed.nodes[n.parent];
                if (n.via || child.via || graph.nodes[child.node].track != node.track ||
                    graph.nodes[up.node].track != node.track)
                    continue;
                // Buffers on one horizontal track share a row, and their
                // stubs clash unless two drops apart.
                if (!graph.tracks[node.track].vertical) {
                    bool crowded = false;
                    for (int other : sites)
                        crowded = crowded || (graph.nodes[other].track == node.track &&
                                              std::fabs(graph.nodes[other].x - node.x) < kRowGap);
                    for (auto& other : routed.nodes)
                        crowded = crowded || (!other.buffer.empty() && graph.nodes[other.node].track == node.track &&
                                              std::fabs(graph.nodes[other.node].x - node.x) < kRowGap);
                    if (crowded) continue;
                }
                Placement placement;
                if (!placeOn(siteMap, n.node, stageCell, placement)) continue;
                siteMap.occupy(placement, stageWidth);
                sites.push_back(n.node);
                siteIndex.push_back(at);
                placements.push_back(placement);
            }
            for (auto& placement : placements) siteMap.release(placement);
            std::vector<TreeNode> bare;
            for (int at : siteIndex) bare.push_back(routed.nodes[at]);

            // Chains of the smallest stage cell, of the stage cell with the
            // lowest slow-to-fast ratio, and half of each. A chain's ratio
            // then steps between the two, which a detour alone cannot reach
            // within its length.
            const std::string& lowCell = builder_.lowRatioCell().name;
            for (size_t count = 0; count <= sites.size(); ++count) {
                std::vector<std::vector<std::string>> fills = {std::vector<std::string>(count, stageCell)};
                if (engine_.rules.lowRatioChains && lowCell != stageCell && count > 1) {
                    fills.push_back(std::vector<std::string>(count, lowCell));
                    if (count > 2) {
                        std::vector<std::string> half(count, stageCell);
                        for (size_t j = 1; j <= count / 2; ++j) half[j] = lowCell;
                        fills.push_back(half);
                    }
                }
                for (auto& fill : fills) {
                Setting setting;
                setting.upper = now.upper;
                setting.lower = now.lower;
                setting.path = path;
                setting.stages.assign(sites.begin(), sites.begin() + count);
                setting.placements.assign(placements.begin(), placements.begin() + count);
                setting.cells = fill;
                setting.lowRatio = std::find(fill.begin(), fill.end(), lowCell) != fill.end();
                setting.detour = length - nowLength;

                // Stages past the first in their own cells
                bool fits = true;
                std::vector<Placement> own;
                for (size_t j = 1; j < count && fits; ++j) {
                    if (fill[j] == stageCell) {
                        siteMap.occupy(setting.placements[j], stageWidth);
                    } else {
                        fits = placeOn(siteMap, setting.stages[j], fill[j], setting.placements[j]);
                        if (fits) siteMap.occupy(setting.placements[j], problem_.buffer(fill[j])->width);
                    }
                    if (fits) own.push_back(setting.placements[j]);
                }

                // The stage nearest the root drives the subtree. Each of the
                // smallest sizes that keep the slew is a knob of its own,
                // because their delays scale differently between corners.
                std::vector<std::string> lastCells = {stageCell};
                if (count > 0)
                    for (auto& size : sizes)
                        if (size != stageCell) lastCells.push_back(size);
                int tried = 0;
                for (auto& last : lastCells) {
                    if (!fits || tried >= (count > 0 ? kLastSizes : 1)) break;
                    if (count > 0) {
                        Placement placement;
                        if (!placeOn(siteMap, setting.stages[0], last, placement)) continue;
                        setting.cells[0] = last;
                        setting.placements[0] = placement;
                    }
                    for (size_t j = 0; j < count; ++j) {
                        TreeNode& node = routed.nodes[siteIndex[j]];
                        node.buffer = setting.cells[j];
                        node.stage = true;
                        node.placement = setting.placements[j];
                    }
                    std::vector<int> changed(siteIndex.begin(), siteIndex.begin() + count);
                    const std::vector<TreeTiming>& trialTiming = engine_.timeTrial(routed, changed, routeTrial);
                    for (size_t j = 0; j < count; ++j) {
                        TreeNode& node = routed.nodes[siteIndex[j]];
                        node.buffer = bare[j].buffer;
                        node.stage = bare[j].stage;
                        node.placement = bare[j].placement;
                    }
                    if (!legal(routed, trialTiming)) continue;
                    ++tried;
                    std::vector<double> delay;
                    sideDelay(t, routed, trialTiming, routedMerge, routedLower, delay);
                    Knob knob;
                    knob.stages = static_cast<int>(count) - static_cast<int>(now.stages.size());
                    knob.detour = setting.detour;
                    for (size_t k = 0; k < delay.size(); ++k) knob.delay.push_back(delay[k] - side.merge.delay[k]);
                    knob.cap = trialTiming[0].wireCap + trialTiming[0].pinCap - baseCap;
                    found[r].knobs.push_back(knob);
                    found[r].settings.push_back(setting);
                    if (side.held) {
                        Setting& kept = found[r].settings.back();
                        kept.added = static_cast<int>(count);
                        kept.stages.insert(kept.stages.end(), side.base.stages.begin(), side.base.stages.end());
                        kept.cells.insert(kept.cells.end(), side.base.cells.begin(), side.base.cells.end());
                        kept.placements.insert(kept.placements.end(), side.base.placements.begin(), side.base.placements.end());
                        found[r].knobs.back().stages =
                            static_cast<int>(count + side.base.stages.size()) - static_cast<int>(now.stages.size());
                    }
                }
                for (auto& placement : own) siteMap.release(placement);
                }
            }

            // A new route behind its own repeater in another size. The wire's
            // own delay is the same at both corners while a driver's scales
            // with the corner, so a longer route behind a larger driver adds
            // delay at a lower slow-to-fast ratio than any stage or plain
            // detour, and a shorter one behind a smaller driver at a higher
            // ratio. The nearest sizes either way are tried.
            int driver = indexOf(routed, now.upper);
            if (!side.held && path != now.path && now.upper != mergeNode && driver >= 0 && !routed.nodes[driver].buffer.empty() &&
                !routed.nodes[driver].stage) {
                const TreeNode& n = routed.nodes[driver];
                const auto at = std::find(sizes.begin(), sizes.end(), n.buffer);
                const int current = static_cast<int>(at - sizes.begin());
                siteMap.release(n.placement);
                for (int step = -kOtherSizes; step <= kOtherSizes; ++step) {
                    int index = current + step;
                    if (step == 0 || at == sizes.end() || index < 0 || index >= static_cast<int>(sizes.size())) continue;
                    Knob knob;
                    knob.stages = -static_cast<int>(now.stages.size());
                    knob.detour = length - nowLength;
                    Setting setting;
                    setting.upper = now.upper;
                    setting.lower = now.lower;
                    setting.path = path;
                    setting.detour = knob.detour;
                    resizedKnob(routed, routeTrial, siteMap, driver, sizes[index], routedMerge, routedLower, setting, knob,
                                found[r]);
                }
                siteMap.occupy(n.placement, problem_.buffer(n.buffer)->width);
            }
        };
        shareRoutes(routes.size(), tryRoute);
        for (auto& route : found) {
            side.merge.knobs.insert(side.merge.knobs.end(), route.knobs.begin(), route.knobs.end());
            side.settings.insert(side.settings.end(), route.settings.begin(), route.settings.end());
        }

        // The side's lowest repeater in every other size that fits its
        // site, a finer step than a stage
        int repeater = -1;
        for (int at = tree.nodes[segmentBottom[s]].parent; at >= 0 && at != m; at = tree.nodes[at].parent)
            if (!tree.nodes[at].buffer.empty() && !tree.nodes[at].stage) {
                repeater = at;
                break;
            }
        if (repeater >= 0 && !side.held) {
            const TreeNode& n = tree.nodes[repeater];
            Found resized;
            builder_.sites.release(n.placement);
            for (auto& size : sizes)
                if (size != n.buffer)
                    resizedKnob(tree, treeTrial_, builder_.sites, repeater, size, m, segmentBottom[s], now, Knob(),
                                resized);
            builder_.sites.occupy(n.placement, problem_.buffer(n.buffer)->width);
            side.merge.knobs.insert(side.merge.knobs.end(), resized.knobs.begin(), resized.knobs.end());
            side.settings.insert(side.settings.end(), resized.settings.begin(), resized.settings.end());
        }

        // The present setting stays possible whatever the slew says.
        if (side.settings.empty()) {
            Knob knob;
            knob.delay.assign(side.merge.delay.size(), 0);
            side.merge.knobs.push_back(knob);
            side.settings.push_back(now);
        }
    }
    for (int node : held) builder_.owner[node] = -1;

    // Two sides both move; beyond two, the latest side stays as it is and
    // every other side is balanced against it.
    std::vector<int> chosen(sides.size(), -1);
    std::vector<MergeChoice> choices;
    if (sides.size() == 2) {
        // Stages go on one side only, so that two siblings never both grow
        // a chain that the merges above must then make up for.
        // Chains with low-ratio stages are offered only where the merge is
        // not met without them.
        auto decide = [&](bool lowRatio) {
            auto subset = [&](const Side& side, bool plain, std::vector<int>& index) {
                MergeSide merge = side.merge;
                merge.knobs.clear();
                for (size_t k = 0; k < side.settings.size(); ++k)
                    if ((!plain || (side.held ? side.settings[k].added == 0 : side.settings[k].stages.empty())) &&
                        (lowRatio || !side.settings[k].lowRatio)) {
                        merge.knobs.push_back(side.merge.knobs[k]);
                        index.push_back(static_cast<int>(k));
                    }
                return merge;
            };
            std::vector<int> allA, allB, plainA, plainB;
            MergeSide anyA = subset(sides[0], false, allA), anyB = subset(sides[1], false, allB);
            MergeSide onlyA = subset(sides[0], true, plainA), onlyB = subset(sides[1], true, plainB);
            MergeChoice first = balanceMerge(anyA, onlyB, kMergeTolerance, kDelayWeight);
            MergeChoice second = balanceMerge(onlyA, anyB, kMergeTolerance, kDelayWeight);
            if (first.knobA >= 0) first.knobA = allA[first.knobA];
            if (first.knobB >= 0) first.knobB = plainB[first.knobB];
            if (second.knobA >= 0) second.knobA = plainA[second.knobA];
            if (second.knobB >= 0) second.knobB = allB[second.knobB];
            bool takeSecond = second.met != first.met ? second.met
                              : second.met           ? second.cap + 1e-9 < first.cap
                                                     : worstResidual(second) < worstResidual(first);
            MergeChoice choice = takeSecond ? second : first;
            if (choice.knobA < 0 || choice.knobB < 0) {
                choice = balanceMerge(anyA, anyB, kMergeTolerance, kDelayWeight);
                if (choice.knobA >= 0) choice.knobA = allA[choice.knobA];
                if (choice.knobB >= 0) choice.knobB = allB[choice.knobB];
            }
            return choice;
        };
        // A side of kept sinks keeps its setting where the other side can
        // meet it alone, so that a changed branch moves no kept target.
        MergeChoice choice;
        int still = keptOnly(sides[0]) != keptOnly(sides[1]) ? (keptOnly(sides[0]) ? 0 : 1) : -1;
        if (still >= 0) {
            MergeSide present = sides[still].merge, other = sides[1 - still].merge;
            int zero = -1;
            for (size_t k = 0; k < present.knobs.size() && zero < 0; ++k) {
                const Knob& knob = present.knobs[k];
                if (knob.stages == 0 && std::fabs(knob.detour) < 1e-9 && std::fabs(knob.cap) < 1e-9) zero = static_cast<int>(k);
            }
            if (zero >= 0) {
                present.knobs = {sides[still].merge.knobs[zero]};
                for (int lowRatio = 0; lowRatio < (engine_.rules.lowRatioChains ? 2 : 1) && !choice.met; ++lowRatio) {
                    std::vector<int> index;
                    other.knobs.clear();
                    for (size_t k = 0; k < sides[1 - still].settings.size(); ++k)
                        if (lowRatio || !sides[1 - still].settings[k].lowRatio) {
                            other.knobs.push_back(sides[1 - still].merge.knobs[k]);
                            index.push_back(static_cast<int>(k));
                        }
                    MergeChoice alone = still == 0 ? balanceMerge(present, other, kMergeTolerance, kDelayWeight)
                                                   : balanceMerge(other, present, kMergeTolerance, kDelayWeight);
                    int& moved = still == 0 ? alone.knobB : alone.knobA;
                    int& kept = still == 0 ? alone.knobA : alone.knobB;
                    if (!alone.met || moved < 0) continue;
                    moved = index[moved];
                    kept = zero;
                    choice = alone;
                }
            }
        }
        if (!choice.met) choice = decide(false);
        if (!choice.met && engine_.rules.lowRatioChains) choice = decide(true);
        chosen[0] = choice.knobA;
        chosen[1] = choice.knobB;
        choices.push_back(choice);
    } else {
        size_t latest = 0;
        for (size_t s = 1; s < sides.size(); ++s)
            if (sides[s].merge.delay[0] > sides[latest].merge.delay[0]) latest = s;
        MergeSide reference = sides[latest].merge;
        reference.knobs.clear();
        for (size_t s = 0; s < sides.size(); ++s) {
            if (s == latest) continue;
            MergeChoice choice = balanceMerge(sides[s].merge, reference, kMergeTolerance, kDelayWeight);
            chosen[s] = choice.knobA;
            choices.push_back(choice);
        }
        // The latest side keeps its present setting, found by its zero knob.
        for (size_t k = 0; k < sides[latest].merge.knobs.size(); ++k) {
            const Knob& knob = sides[latest].merge.knobs[k];
            if (knob.stages == 0 && std::fabs(knob.detour) < 1e-9 && std::fabs(knob.cap) < 1e-9) {
                chosen[latest] = static_cast<int>(k);
                break;
            }
        }
        if (chosen[latest] < 0) chosen[latest] = 0;
    }

    // Apply
    bool changed = false;
    for (size_t s = 0; s < sides.size(); ++s) {
        const Setting& setting = sides[s].settings[chosen[s]];
        const Setting& now = present[s];
        if (setting.path != now.path || setting.stages != now.stages || setting.resized >= 0) changed = true;
        for (size_t i = 1; i + 1 < now.path.size(); ++i) builder_.owner[now.path[i]] = -1;
        for (size_t i = 1; i + 1 < setting.path.size(); ++i) builder_.owner[setting.path[i]] = tree.net;
        for (size_t j = 0; j < setting.placements.size(); ++j)
            if (!sides[s].held || !baseCells.count(setting.stages[j]))
                builder_.sites.occupy(setting.placements[j], problem_.buffer(setting.cells[j])->width);
        tree = applySetting(tree, graph, mergeNode, sides[s].lower, setting.upper, setting.lower, setting.path,
                            setting.stages, setting.placements, setting.cells);
        if (setting.resized >= 0) {
            TreeNode& n = tree.nodes[indexOf(tree, setting.resized)];
            builder_.sites.release(n.placement);
            builder_.sites.occupy(setting.resizedPlacement, problem_.buffer(setting.resizedCell)->width);
            n.buffer = setting.resizedCell;
            n.placement = setting.resizedPlacement;
        }
    }

    // Record and log
    MergeRecord record = sideRecord(t, mergeNode, sides);
    record.choice = choices.front();
    for (auto& choice : choices)
        if (worstResidual(choice) > worstResidual(record.choice)) record.choice = choice;
    records[{t, mergeNode}] = record;

    const Node& at = graph.nodes[mergeNode];
    log << "  merge at " << at.x << " " << at.y << ":";
    for (size_t s = 0; s < sides.size(); ++s) {
        const Setting& setting = sides[s].settings[chosen[s]];
        log << " [" << sides[s].names << "] " << setting.stages.size() << " stages, " << setting.detour
            << " um detour;";
    }
    log << " residual";
    for (size_t k = 0; k < record.choice.residual.size(); ++k)
        log << " " << problem_.corners[k] << " " << record.choice.residual[k];
    log << (record.choice.met ? "" : " (not met)") << "\n";
    return changed;
}

// Worst spread of the balanced loads of tree `t` at any corner
double Balancer::treeSpread(int t) const {
    const Tree& tree = trunk_.trees[t];
    std::vector<TreeTiming> timing;
    timeTree(t, tree, timing);
    double worst = 0;
    for (size_t k = 0; k < timing.size(); ++k) {
        double low = kInfinity, high = -kInfinity;
        for (size_t i = 0; i < tree.nodes.size(); ++i) {
            if (!relevant(t, tree.nodes[i])) continue;
            double latency = loadLatency(t, tree.nodes[i], static_cast<int>(k), timing[k].rise[i], timing[k].riseSlew[i]);
            low = std::min(low, latency);
            high = std::max(high, latency);
        }
        if (high >= low) worst = std::max(worst, high - low);
    }
    return worst;
}

std::vector<int> Balancer::mergesBottomUp(int t) const {
    const Tree& tree = trunk_.trees[t];
    std::vector<int> order = {0}, merges;
    for (size_t i = 0; i < order.size(); ++i)
        for (int child : tree.nodes[order[i]].children) order.push_back(child);
    for (auto it = order.rbegin(); it != order.rend(); ++it)
        if (tree.nodes[*it].children.size() >= 2) merges.push_back(tree.nodes[*it].node);
    return merges;
}

void Balancer::balanceTree(int t, std::ostream& log, bool settled) {
    passes(t, settled ? Visit::settled : Visit::balance, "balance", log);
}

// The latency ahead of mux tree `t` at each sink: the whole trunk's timing
// in the tree's own mode less the tree's timing from its mux input. Only a
// corrected balance needs it, and a tree that the trunk does not yet reach
// has none.
void Balancer::measureAhead(int t) {
    const Tree& tree = trunk_.trees[t];
    if (tree.sourceMux < 0 || anchors_.empty()) return;
    std::vector<TreeTiming> own;
    timeTree(t, tree, own);
    for (size_t k = 0; k < own.size(); ++k) {
        std::vector<bool> timed;
        std::vector<TreeTiming> whole = timeTrees(engine_, trunk_, static_cast<int>(k), timingMode(t), timed);
        if (!timed[t]) return;
        for (size_t i = 0; i < tree.nodes.size(); ++i) {
            int sink = tree.nodes[i].sink;
            if (sink < 0) continue;
            const Insertion& insertion = engine_.models.insertion[k][sink];
            std::vector<double>& ahead = ahead_[{t, sink}];
            ahead.resize(own.size(), 0);
            ahead[k] = whole[t].rise[i] + insertion.delay(whole[t].riseSlew[i], true) -
                       (own[k].rise[i] + insertion.delay(own[k].riseSlew[i], true));
        }
    }
}

void Balancer::survey(int t) {
    measureAhead(t);
    std::ostringstream quiet;
    for (int node : mergesBottomUp(t)) balanceMergeAt(t, node, Visit::survey, quiet);
    buildVirtual(t);
}

int Balancer::retuneTree(int t, const std::map<std::pair<int, int>, MergeRecord>& before, std::ostream& log) {
    before_ = &before;
    int retuned = passes(t, Visit::retune, "retune", log);
    before_ = nullptr;
    survey(t);
    return retuned;
}

// The passes need not improve on each other, because the settings at one
// merge move the merges below it. The tree with the least spread is kept,
// the tree as it stood included, with the tracks and sites it holds.
// Returns the merges searched up to the pass that was kept.
int Balancer::passes(int t, Visit first, const std::string& label, std::ostream& log) {
    const std::string& name = problem_.nets[trunk_.trees[t].net].name;
    Tree best = trunk_.trees[t];
    std::vector<int> bestOwner = builder_.owner;
    SiteMap bestSites = builder_.sites;
    std::map<std::pair<int, int>, MergeRecord> bestRecords = records;
    measureAhead(t);
    double bestSpread = treeSpread(t);
    std::set<std::pair<int, int>> searched, kept;
    for (int pass = 0; pass < kPasses; ++pass) {
        log << label << " " << name << " pass " << pass << "\n";
        Visit visit = pass == 0 || first == Visit::retune ? first : Visit::settled;
        searched_.clear();
        bool changed = false;
        for (int node : mergesBottomUp(t)) changed = balanceMergeAt(t, node, visit, log) || changed;
        searched.insert(searched_.begin(), searched_.end());
        double spread = treeSpread(t);
        log << label << " " << name << " pass " << pass << " trunk " << trunkCap() << " fF, spread " << spread << " ps\n";
        if (spread < bestSpread - 1e-9) {
            bestSpread = spread;
            best = trunk_.trees[t];
            bestOwner = builder_.owner;
            bestSites = builder_.sites;
            bestRecords = records;
            kept = searched;
        }
        if (!changed) break;
    }
    trunk_.trees[t] = best;
    builder_.owner = bestOwner;
    builder_.sites = bestSites;
    records = bestRecords;
    searched_.clear();
    log << label << " " << name << " kept at a spread of " << bestSpread << " ps";
    if (first == Visit::retune) log << ", " << kept.size() << " merges retuned";
    log << "\n";
    buildVirtual(t);
    return static_cast<int>(kept.size());
}

// Latency table of a mux tree seen from each of the mux inputs
void Balancer::buildVirtual(int t) {
    const Tree& tree = trunk_.trees[t];
    if (tree.sourceMux < 0) return;
    const Mux& mux = problem_.muxes[tree.sourceMux];
    const int corners = static_cast<int>(problem_.corners.size());
    for (auto& input : mux.inputByClock) {
        Virtual v;
        v.slews = {5, 10, 20, 30, 40, 50, 60, 80};
        v.latency.assign(corners, std::vector<double>(v.slews.size(), 0));
        v.offset.assign(corners, 0);
        v.gain.assign(corners, 1);
        std::string mode;
        for (auto& name : modeNames(problem_)) {
            auto selected = muxSelection(problem_, name);
            auto found = selected.find(tree.sourceMux);
            if (found != selected.end() && found->second == input.second && mode.empty()) mode = name;
        }
        for (int k = 0; k < corners; ++k) {
            for (size_t j = 0; j < v.slews.size(); ++j) {
                TreeTiming timing = engine_.time(tree, k, 0, 0, v.slews[j], v.slews[j], input.second);
                double sum = 0;
                int count = 0;
                for (size_t i = 0; i < tree.nodes.size(); ++i)
                    if (tree.nodes[i].sink >= 0) {
                        sum += timing.rise[i] + engine_.models.insertion[k][tree.nodes[i].sink].delay(timing.riseSlew[i], true);
                        ++count;
                    }
                v.latency[k][j] = count ? sum / count : 0;
            }

            // Correction: the mean of the sinks' own
            if (mode.empty()) continue;
            double offset = 0, gain = 0;
            int count = 0;
            for (auto& node : tree.nodes) {
                if (node.sink < 0) continue;
                auto anchor = anchors_.find({node.sink, mode, k});
                if (anchor == anchors_.end()) {
                    gain += 1;
                } else {
                    offset += anchor->second.measured - anchor->second.gain * anchor->second.model;
                    gain += anchor->second.gain;
                }
                ++count;
            }
            if (count) {
                v.offset[k] = offset / count;
                v.gain[k] = gain / count;
            }
        }
        virtuals_[{tree.sourceMux, input.second}] = v;
    }
}

double Balancer::trunkCap() const {
    double cap = 0;
    for (auto& tree : trunk_.trees) {
        TreeTiming timing = engine_.time(tree, 0, 0, 0, 20, 20,
                                         tree.sourceMux >= 0 ? problem_.muxes[tree.sourceMux].inputByClock.begin()->second : "");
        cap += timing.wireCap + timing.pinCap;
    }
    return cap;
}

}  // namespace dome
